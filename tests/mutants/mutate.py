#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TABLE = Path(__file__).resolve().parent / "mutants.json"


def load_table():
    return json.loads(TABLE.read_text())["mutants"]


def write_mutant(name, mutant, folder):
    source = ROOT / mutant["file"]
    text = source.read_text()
    found = text.count(mutant["find"])
    if found != 1:
        sys.exit(f"mutant {name}: the text to change occurs {found} times in {mutant['file']}, not once")

    # The copy keeps the file's name, so that the candidate reads exactly the reference's files but this one.
    copy = folder / "mutated" / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(mutant["find"], mutant["replace"]))

    golden = [str(ROOT / path) for path in mutant["sources"]]
    candidate = [str(copy) if path == mutant["file"] else str(ROOT / path) for path in mutant["sources"]]
    (folder / "golden.f").write_text("\n".join(golden) + "\n")
    (folder / "candidate.f").write_text("\n".join(candidate) + "\n")
    (folder / "top.txt").write_text(mutant["top"] + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write a mutated copy of one module and the file lists of its proof.")
    parser.add_argument("name", nargs="?", help="mutant of tests/mutants/mutants.json")
    parser.add_argument("--out", type=Path, help="folder of this mutant's proof")
    parser.add_argument("--list", choices=["equivalent", "different", "open"], help="print the mutants expected so")
    arguments = parser.parse_args()

    table = load_table()
    if arguments.list:
        print(" ".join(name for name, mutant in table.items() if mutant["expect"] == arguments.list))
        return
    if arguments.name not in table or arguments.out is None:
        parser.error("give a mutant of the table and --out")
    write_mutant(arguments.name, table[arguments.name], arguments.out)


if __name__ == "__main__":
    main()
