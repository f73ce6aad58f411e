"""Compares two sets of timing models of the block arc by arc, at the first point of each table.

The first point (smallest input slew and load) is the one that a chip's timing reads on a short, lightly loaded
connection; points further out are the writer's extrapolation and can step between writes. An arc that one model
has and the other lacks stops the comparison.
"""
import argparse
import re
import sys

PIN = re.compile(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
RELATED = re.compile(r'\s*related_pin\s*:\s*"?([^";]+)"?')
TYPE = re.compile(r'\s*timing_type\s*:\s*"?([^";]+)"?')
TABLE = re.compile(r'\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(')
VALUES = re.compile(r'\s*values\s*\(\s*"\s*(-?[0-9.eE+-]+)')


def first_points(path):
    points = {}
    pin = related = kind = table = None
    with open(path) as source:
        for line in source:
            for pattern, name in ((PIN, "pin"), (RELATED, "related"), (TYPE, "kind"), (TABLE, "table")):
                match = pattern.match(line)
                if match:
                    if name == "pin":
                        pin, related, kind, table = match.group(1), None, None, None
                    elif name == "related":
                        related = match.group(1)
                    elif name == "kind":
                        kind = match.group(1)
                    else:
                        table = match.group(1)
            match = VALUES.match(line)
            if match and table is not None:
                key = (pin, related, kind, table)
                points.setdefault(key, float(match.group(1)))
                table = None
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=None, help="fail where an arc moves by more (ps)")
    parser.add_argument("pairs", nargs="+", help="OLD.lib NEW.lib ...")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        sys.exit("give the models in pairs")
    status = 0
    for old, new in zip(args.pairs[::2], args.pairs[1::2]):
        before = first_points(old)
        after = first_points(new)
        if not before:
            sys.exit(f"{old}: no tables read")
        if set(before) != set(after):
            sys.exit(f"{new}: {len(set(before) ^ set(after))} arcs differ from {old}'s")
        moves = sorted(((abs(after[key] - before[key]), key) for key in before), reverse=True)
        worst, (pin, related, kind, table) = moves[0]
        over = sum(1 for move, _ in moves if move > 1.0)
        print(f"MODELS {new}: {len(moves)} arcs, largest move {worst:.2f} ps ({pin} from {related}, {kind}, {table}), "
              f"{over} over 1 ps")
        if args.limit is not None and worst > args.limit:
            print(f"MODELS FAIL {new}: {worst:.2f} ps over the limit of {args.limit} ps")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
