import argparse
import re
import sys
from collections import Counter

import odb

# Instance names that the flow's steps give to the cells they insert. Every
# other placed core cell came from synthesis (scan flops keep their names).
CLASSES = [
    ("taps and end caps", None),
    ("clock tree", re.compile(r"^(clkbuf_|clkload\d|delaybuf_|clock_(tap|spine|trunk|balance|root)\w*)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(place\d+|wire\d+|input\d+|output\d+|rebuffer\d+|split\d+|max_cap\d+|max_length\d+|scan_output\d+)$")),
    ("scan enable tree", re.compile(r"^scan_en_tree_\w+$")),
    ("synthesized logic", None),
]


def census(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"cannot read {path}")
    block = database.getChip().getBlock()
    counts = Counter()
    macros = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.getName().startswith(("FILLER", "DECAP")):
            counts["fill and decap"] += 1
            continue
        if kind == "BLOCK":
            macros[master.getName()] += 1
            continue
        if kind.startswith("CORE_WELLTAP") or kind.startswith("ENDCAP"):
            counts["taps and end caps"] += 1
            continue
        name = inst.getName().split("/")[-1]
        for label, pattern in CLASSES:
            if pattern is not None and pattern.match(name):
                counts[label] += 1
                break
        else:
            counts["synthesized logic"] += 1
    return counts, macros


def main():
    parser = argparse.ArgumentParser(description="Placed cells of a level by the step that put them there")
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "ODB", "COPIES"), required=True)
    arguments = parser.parse_args()

    labels = [label for label, _ in CLASSES]
    totals = Counter()
    print(f"{'level':<10} {'copies':>6} " + " ".join(f"{label:>18}" for label in labels) + f" {'placed':>9} {'no taps':>9}")
    for name, path, copies in arguments.level:
        counts, macros = census(path)
        placed = sum(counts[label] for label in labels)
        if placed == 0:
            raise SystemExit(f"{path}: no placed core cell")
        copies = int(copies)
        for label in labels:
            totals[label] += counts[label] * copies
        print(f"{name:<10} {copies:>6} " + " ".join(f"{counts[label]:>18,}" for label in labels) + f" {placed:>9,} {placed - counts['taps and end caps']:>9,}")
        print(f"{'':<10} {'':>6} macros {dict(macros)}, fill and decap {counts['fill and decap']:,}")
    placed = sum(totals[label] for label in labels)
    print(f"{'all':<10} {'':>6} " + " ".join(f"{totals[label]:>18,}" for label in labels)
          + f" {placed:>9,} {placed - totals['taps and end caps']:>9,}")
    for label in labels:
        print(f"share {label}: {100.0 * totals[label] / placed:.1f}%")


if __name__ == "__main__":
    sys.exit(main())
