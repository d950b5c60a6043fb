#!/usr/bin/env python3
"""List the markers of the kit's decks on a cut-out of a GDS, by rule, inside it and at its cut edge.

A listing for reading, not a verdict: each deck's markers are counted per rule, split into those
that lie wholly more than the border margin inside the cut-out and those nearer its cut edge, where
the cut itself makes narrow and small shapes, and the inner ones are listed with their boxes.
"""

import argparse
import collections
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_assembled_drc import markers, read_strips  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("DECK", "LYRDB"),
                        help="a deck's name and its report on the cut-out")
    parser.add_argument("--strip-list", required=True, help="the boxes cut, from scripts/clip_outlines.py")
    parser.add_argument("--border", type=float, default=1.0, help="um from the cut edge counted apart")
    parser.add_argument("--output", required=True, help="listing to write")
    args = parser.parse_args()

    unit = 1000
    inner = db.Region([box.to_itype(1.0 / unit) for box in read_strips(args.strip_list)]).merged()
    inner = inner.sized(-int(round(args.border * unit)))
    lines = []
    for deck, path in args.report:
        inside = collections.Counter()
        edge = collections.Counter()
        listed = []
        for rule, box in markers(path):
            if (db.Region(box.to_itype(1.0 / unit).enlarged(1, 1)) - inner).is_empty():
                inside[rule] += 1
                listed.append((rule, box))
            else:
                edge[rule] += 1
        lines.append(f"{deck}: {sum(inside.values())} markers more than {args.border:g} um inside the cut edge, "
                     f"{sum(edge.values())} nearer it")
        for rule in sorted(set(inside) | set(edge)):
            lines.append(f"  {rule:24s} inside {inside[rule]:6d}   at the cut edge {edge[rule]:6d}")
        for rule, box in sorted(listed, key=lambda marker: (marker[0], marker[1].left, marker[1].bottom)):
            lines.append(f"  inside: {rule} at ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) um")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
