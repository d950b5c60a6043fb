#!/usr/bin/env python3
"""Judge the kit's fill rules on the assembled top, where each partition's own fill meets the top.

Two runs of the kit's KLayout decks feed this verdict:

- the main deck's fill tables on the whole merged GDS of the top, partitions and their fill
  included. Every marker fails.
- the extra rules deck on the strips along each partition's outline (scripts/clip_outlines.py).
  A marker of a fill rule (a rule name with 'Fil.') fails unless it comes within the border margin
  of the strips' cut edge, where the cut itself makes narrow and small shapes. Markers of other
  rules are counted and listed by rule, not judged.

A report that is missing or unreadable, a table or deck that did not finish, or a marker whose
shape can't be read fails the check.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

FILL_RULE = re.compile(r"Fil\.")


def fail(message):
    sys.exit(f"assembled-drc: {message}")


def markers(path):
    """(rule, box in um) of every marker in a KLayout report database."""
    if not Path(path).is_file():
        fail(f"no report {path}")
    report = rdb.ReportDatabase("")
    try:
        report.load(str(path))
    except Exception as error:  # a report that KLayout can't read
        fail(f"can't read {path}: {error}")
    names = {category.rdb_id(): category.name() for category in report.each_category()}
    found = []
    for item in report.each_item():
        boxes = []
        for value in item.each_value():
            if value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_string() or value.is_text():
                continue
            else:
                fail(f"a marker of {names.get(item.category_id(), '?')} in {path} has a shape that can't be read: {value}")
        if not boxes:
            fail(f"a marker of {names.get(item.category_id(), '?')} in {path} has no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        found.append((names.get(item.category_id(), "?").strip("'"), box))
    return found


def read_strips(path):
    strips = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            fail(f"{path}:{number}: expected 'placement side x1 y1 x2 y2', read '{line}'")
        try:
            strips.append(db.DBox(*[float(word) for word in words[2:]]))
        except ValueError:
            fail(f"{path}:{number}: can't read '{line}'")
    if not strips:
        fail(f"no strips in {path}")
    return strips


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--whole", required=True, help="report of the main deck's fill tables on the whole GDS")
    parser.add_argument("--whole-logs", required=True, help="folder of the main deck's run, with a log per table")
    parser.add_argument("--tables", nargs="+", required=True, help="the tables that must have finished")
    parser.add_argument("--strips", required=True, help="report of the extra rules deck on the strips")
    parser.add_argument("--strips-log", required=True, help="log of that run")
    parser.add_argument("--strip-list", required=True, help="the strips, from scripts/clip_outlines.py")
    parser.add_argument("--border", type=float, default=1.0, help="um from the strips' cut edge left unjudged")
    parser.add_argument("--report", required=True, help="verdict file to write")
    args = parser.parse_args()

    lines = []
    faults = 0

    # MAIN DECK, WHOLE GDS
    logs = "\n".join(path.read_text(errors="replace") for path in sorted(Path(args.whole_logs).glob("*.log")))
    for table in args.tables:
        if not re.search(rf"KLayout DRC run for tables '{re.escape(table)}' completed", logs):
            fail(f"the main deck's table {table} did not finish (no completion line in {args.whole_logs})")
    whole = markers(args.whole)
    lines.append(f"main deck, fill tables {' '.join(args.tables)}, whole GDS: {len(whole)} markers")
    for rule, box in sorted(whole, key=lambda marker: (marker[0], marker[1].left, marker[1].bottom)):
        lines.append(f"  FAIL {rule} at ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) um")
    faults += len(whole)

    # EXTRA RULES DECK, STRIPS
    if not Path(args.strips_log).is_file():
        fail(f"no log {args.strips_log}")
    if not re.search(r"Total DRC Run time|DRC Total Run time|Total run time|completed", Path(args.strips_log).read_text(errors="replace"), re.IGNORECASE):
        fail(f"the extra rules deck did not finish (no completion line in {args.strips_log})")
    strips = read_strips(args.strip_list)
    unit = 1000
    inner = db.Region([strip.to_itype(1.0 / unit) for strip in strips]).merged().sized(-int(round(args.border * unit)))
    judged = []
    border = collections.Counter()
    other = collections.Counter()
    for rule, box in markers(args.strips):
        if not FILL_RULE.search(rule):
            other[rule] += 1
        elif (db.Region(box.to_itype(1.0 / unit).enlarged(1, 1)) - inner).is_empty():
            judged.append((rule, box))
        else:
            border[rule] += 1
    lines.append(f"extra rules deck, strips: {len(judged)} markers of fill rules more than {args.border:g} um "
                 f"inside the strips' cut edge")
    for rule, box in sorted(judged, key=lambda marker: (marker[0], marker[1].left, marker[1].bottom)):
        lines.append(f"  FAIL {rule} at ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) um")
    faults += len(judged)
    lines.append(f"  not judged: {sum(border.values())} markers of fill rules at the cut edge"
                 + (f" ({', '.join(f'{rule} {count}' for rule, count in sorted(border.items()))})" if border else ""))
    lines.append(f"  not judged: {sum(other.values())} markers of other rules"
                 + (f" ({', '.join(f'{rule} {count}' for rule, count in sorted(other.items()))})" if other else ""))

    verdict = "PASS" if faults == 0 else "FAIL"
    lines.append(f"assembled-drc: {verdict}, {faults} markers of fill rules")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if faults == 0 else 1)


if __name__ == "__main__":
    main()
