#!/usr/bin/env python3
"""Deliberate test fault: makes one late clock-to-output arc of a timing model slower."""
import argparse
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces in the model")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add-ps", type=float, required=True)
    parser.add_argument("model")
    parser.add_argument("altered")
    args = parser.parse_args()

    with open(args.model) as source:
        text = source.read()
    found = re.search(r'pin\("%s"\)' % re.escape(args.pin), text)
    if not found:
        sys.exit(f"the model has no pin {args.pin}")
    pin_end = block_end(text, found.start())

    # The late arc is the timing group without an sdf_cond; the early one keeps its figures.
    arc = None
    for group in re.finditer(r"timing\(\) \{", text[found.start():pin_end]):
        start = found.start() + group.start()
        end = block_end(text, start)
        body = text[start:end]
        if "sdf_cond" not in body and re.search(r"timing_type : rising_edge;", body):
            arc = (start, end)
            break
    if arc is None:
        sys.exit(f"{args.pin} has no late clock-to-output arc")

    def slower(table):
        return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + args.add_ps:.2f}", table.group())

    body = text[arc[0]:arc[1]]
    altered = re.sub(r"(cell_rise|cell_fall)\([^)]*\) \{\s*values\((?:[^)]*)\);", lambda table: re.sub(
        r'values\([^)]*\)', lambda values: slower(values), table.group()), body)
    if altered == body:
        sys.exit(f"{args.pin}: no delay table in its late arc")
    with open(args.altered, "w") as target:
        target.write(text[:arc[0]] + altered + text[arc[1]:])
    print(f"ALTER {args.pin}: late clock-to-output arc {args.add_ps:+g} ps in {args.altered}")


if __name__ == "__main__":
    main()
