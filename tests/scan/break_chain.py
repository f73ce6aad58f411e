#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_list")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    flops = None
    with open(args.chain_list) as chain_list:
        for line in chain_list:
            words = line.split()
            if len(words) > 4 and words[0] == "chain" and int(words[1]) == args.chain:
                flops = [word.replace("\\", "") for word in words[4:]]
    if not flops:
        sys.exit(f"chain {args.chain} is not in {args.chain_list}")
    position = len(flops) // 2
    victim = flops[position - 1]

    with open(args.netlist) as netlist:
        text = netlist.read()
    name = re.escape(victim)
    pattern = re.compile(r"(^\s*\w+\s+\\?" + name + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.M | re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        sys.exit(f"expected one scan input of {victim}, found {count}")

    with open(args.output, "w") as output:
        output.write(text)
    print(f"BREAK chain {args.chain} position {position} ({victim}): scan input tied low")


if __name__ == "__main__":
    main()
