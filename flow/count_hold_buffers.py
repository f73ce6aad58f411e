#!/usr/bin/env python3
"""Counts the hold buffers of a flat netlist by what their chains end on.

Usage: python3 flow/count_hold_buffers.py build/flow/8_final.v

A hold buffer is an instance whose name starts with 'hold', as the timing repair names them. Its output is
followed through further buffers and inverters to the pins that it finally drives, and the buffer is counted
under the kinds of those pins: scan inputs (SI), SRAM pins, other register and logic pins, or none (a port).
"""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
REPEATER = re.compile(r"^(INV|BUF|HB)")
MAX_DEPTH = 80


def read(path):
    with open(path) as file:
        text = file.read()
    loads, repeater_out, hold_out = {}, {}, {}
    for cell, name, body in INSTANCE.findall(text):
        for pin, value in CONNECTION.findall(body):
            nets = value.strip("{}").split(",") if value.startswith("{") else [value]
            for net in (n.strip() for n in nets):
                if not net:
                    continue
                if pin == "Y":
                    if REPEATER.match(cell):
                        repeater_out[name] = net
                    if name.startswith("hold"):
                        hold_out[name] = net
                else:
                    loads.setdefault(net, []).append((cell, name, pin))
    return loads, repeater_out, hold_out


def end_pins(net, loads, repeater_out, depth=0):
    pins = []
    for cell, name, pin in loads.get(net, []):
        if pin == "A" and name in repeater_out and depth < MAX_DEPTH:
            pins += end_pins(repeater_out[name], loads, repeater_out, depth + 1)
        else:
            pins.append((cell, pin))
    return pins


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    loads, repeater_out, hold_out = read(sys.argv[1])
    if not hold_out:
        sys.exit(f"no hold buffers found in {sys.argv[1]}")
    counts = Counter()
    for net in hold_out.values():
        kinds = set()
        for cell, pin in end_pins(net, loads, repeater_out):
            kinds.add("scan input" if pin == "SI" else "SRAM pin" if cell.startswith("fakeram") else "logic")
        counts[" + ".join(sorted(kinds)) or "none (port)"] += 1
    print(f"{'ends on':30} {'buffers':>8}")
    for kind, count in counts.most_common():
        print(f"{kind:30} {count:8}")
    print(f"{'hold buffers':30} {len(hold_out):8}")


if __name__ == "__main__":
    main()
