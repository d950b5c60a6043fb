#!/usr/bin/env python3
"""Write the hand-off folder's README from the list of files that make delivered into it."""

import argparse
import sys
from pathlib import Path

LEVELS = {
    "hts_ink": "partition ``hts_ink``",
    "sultana_hts": "top ``sultana_hts``",
    "both": "both levels, flat",
}

HEAD = """Sultana-HTS hand-off
====================

This folder holds the views of the screening unit ``sultana_hts`` and of its hardened partition
``hts_ink``, which is placed four times in the top. It was written by ``make handoff``. Each row
below gives the stage of the flow that a file comes from, and its corner or mode where it has one.
``6_final`` is a level's routed layout and ``6_eco`` that layout after its ECO round.

- The timing models were written from the routed layouts with their extracted parasitics, one corner
  in a session of its own, from the level's constraints without the driving cell. The top's models
  see each partition through the partition's own models of the same corner, so they rest on them.
- The typical parasitics are the nominal extraction. The slow and fast files scale its
  capacitance by 1.12 and 0.88.
- Each abstract carries the die outline on the OVERLAP layer. The top's outline is an L, and its
  notch at the northeast is left free of pins and obstructions for the head-data formatter.
- The drop code pins of the top stop 0.21 um short of the notch edge, by the Metal2 and Metal4
  spacing. A wire from the notch must reach that far into the outline.
- Each level has one constraint file for each mode and corner, ``LEVEL.MODE.CORNER.sdc``. Time a
  level with the file of the corner whose Liberty and parasitics are read, such as
  ``hts_ink.func.slow.sdc`` with ``hts_ink_slow.spef``. The files are plain SDC and source nothing.
- The project's constraints count each port delay from the mean clock arrival at the level's own
  registers. In these files each delay counts from the clock edge at the clock port instead, and
  holds the clock's arrival at the reference register that the sign-off helper chose, as OpenSTA
  timed it on these files (late for setup, early for hold). The reference pin and its arrivals are
  listed at the head of each file. The figures belong to this layout and are written anew by every
  hand-off.
- ``checks/`` holds the results of holding each abstract to its DEF, each timing model to its
  layout, and each constraint file to the project's own on the same netlist and parasitics, port
  group by port group. ``budgets/`` holds the partition's first budget set, derived from the
  floorplan, and the second, derived from flat timing, which the 127.5 MHz partition was signed
  off on. In release 1.4 ``budgets/grade_140/`` holds the 140 MHz grade's set, derived from
  release 1.2's top, which that grade's partition was signed off on. They source the sign-off
  helper ``sdc.tcl`` and are kept as the record of the budgets, not for timing.

"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("manifest", help="lines of file|level|stage|corner|content")
    args = parser.parse_args()

    folder = Path(args.folder)
    rows = []
    faults = []
    for number, line in enumerate(Path(args.manifest).read_text().splitlines(), 1):
        fields = line.split("|")
        if len(fields) != 5:
            sys.exit(f"handoff: unreadable manifest line {number}: {line!r}")
        name, level, stage, corner, content = fields
        path = folder / name
        if name.endswith("/"):
            if not path.is_dir() or not any(path.iterdir()):
                faults.append(f"{name} is missing or empty")
        elif not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{name} is missing or empty")
        if level not in LEVELS:
            faults.append(f"{name}: unknown level {level}")
        rows.append((name, LEVELS.get(level, level), stage or "source", corner or "all", content))
    if faults:
        sys.exit("handoff: " + "; ".join(faults))

    listed = {row[0].rstrip("/") for row in rows}
    for path in sorted(folder.rglob("*")):
        relative = path.relative_to(folder).as_posix()
        if path.is_file() and path.name != Path(args.manifest).name and relative not in listed \
                and not any(relative.startswith(name + "/") for name in listed):
            sys.exit(f"handoff: {relative} is in the folder but not listed")

    widths = [max(len(row[index]) for row in rows + [("File", "Level", "Stage", "Corner or mode", "Content")])
              for index in range(5)]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(title.ljust(width) for title, width in
                            zip(("File", "Level", "Stage", "Corner or mode", "Content"), widths)).rstrip(), rule]
    table += [" ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    (folder / "README.rst").write_text(HEAD + "Files\n-----\n\n" + "\n".join(table) + "\n")
    Path(args.manifest).unlink()


if __name__ == "__main__":
    main()
