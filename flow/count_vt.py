#!/usr/bin/env python3
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.25
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KINDS = [
    ("flip-flops", re.compile(r"^(DFF|SDF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers, inverters", re.compile(r"^(BUF|INV|HB|CKINV)")),
    ("ties", re.compile(r"^TIE")),
    ("macros", re.compile(r"^fakeram")),
]
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")


def kind_of(master):
    for name, pattern in KINDS:
        if pattern.match(master):
            return name
    return "logic"


def main(path):
    masters = Counter()
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[found.group(1)] += 1

    by_kind = Counter()
    by_threshold = Counter()
    for master, count in masters.items():
        by_kind[kind_of(master)] += count
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if suffix:
            by_threshold[THRESHOLDS[suffix.group(1)]] += count

    cells = sum(by_threshold.values())
    if cells == 0:
        print(f"no standard cells found in {path}")
        return 1
    print(f"{'kind':<22}{'cells':>8}")
    for name, _ in KINDS[:-1] + [("logic", None), ("macros", None)]:
        print(f"{name:<22}{by_kind[name]:>8}")
    print(f"{'standard cells':<22}{cells:>8}")
    print()
    print(f"{'threshold':<22}{'cells':>8}{'share':>8}")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"{name:<22}{by_threshold[name]:>8}{by_threshold[name] / cells:>8.1%}")
    share = by_threshold["SLVT"] / cells
    if share > SLVT_LIMIT:
        print(f"FAIL: SLVT is {share:.1%} of the cells, over the limit of {SLVT_LIMIT:.0%}")
        return 1
    print(f"PASS: SLVT is {share:.1%} of the cells, within {SLVT_LIMIT:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
