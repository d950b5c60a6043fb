#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


# DEF COMPONENTS
def hold_cells(path, pattern):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match and pattern.match(match.group(1)):
                cells[match.group(1)] = match.group(2)
    raise ValueError(f"{path}: no complete COMPONENTS section")


# TABLE
def stage_table(stages, pattern):
    rows = []
    before = {}
    for name, path in stages:
        cells = hold_cells(path, pattern)
        added = [cell for cell in cells if cell not in before]
        removed = [cell for cell in before if cell not in cells]
        masters = Counter(cells.values())
        rows.append((name, len(cells), len(added), len(removed), masters))
        before = cells
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold cells in each stage's DEF, by their instance names.")
    parser.add_argument("stages", nargs="+", help="NAME=DEF, in the order of the flow")
    parser.add_argument("--pattern", default=r"^hold", help="regular expression of the hold cells' names")
    args = parser.parse_args()
    pattern = re.compile(args.pattern)
    stages = []
    for item in args.stages:
        if "=" not in item:
            parser.error(f"{item}: not NAME=DEF")
        stages.append(tuple(item.split("=", 1)))
    try:
        rows = stage_table(stages, pattern)
    except (OSError, ValueError) as error:
        print(f"hold_cells: {error}", file=sys.stderr)
        return 2
    print(f"{'stage':<12} {'cells':>6} {'added':>6} {'removed':>8}  masters")
    for name, count, added, removed, masters in rows:
        listed = ", ".join(f"{master} {number}" for master, number in sorted(masters.items()))
        print(f"{name:<12} {count:>6} {added:>6} {removed:>8}  {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
