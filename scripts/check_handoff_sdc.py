#!/usr/bin/env python3
"""Hold the stand-alone constraints of the hand-off to the project's own, port group by port group, on the same layout."""

import argparse
import re
import sys
from pathlib import Path

SIDES = ("project", "handoff")
LEFT_OVER = re.compile(r"\$|\bsource\b|at_mean_arrival|mean_clock_arrival|-reference_pin")


class ReportError(Exception):
    pass


def read_report(path, side):
    """Header {key: value}, the files read, and {(direction, ports): (setup, hold, count)}."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"{side} report {path} is missing or empty")
    header = {}
    files = []
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# read "):
            files.append(line[len("# read "):])
            continue
        head = re.fullmatch(r"# (side|level|mode|corner) (\S+)", line)
        if head:
            header[head.group(1)] = head.group(2)
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("input", "output") or not fields[3].isdigit():
            raise ReportError(f"{path}:{number}: unreadable line {line!r}")
        direction, setup, hold, count, ports = fields
        try:
            slacks = tuple(None if value == "none" else float(value) for value in (setup, hold))
        except ValueError:
            raise ReportError(f"{path}:{number}: unreadable line {line!r}") from None
        if (direction, ports) in groups:
            raise ReportError(f"{path}:{number}: group {direction} {{{ports}}} is listed twice")
        groups[(direction, ports)] = (*slacks, int(count))
    for key in ("side", "level", "mode", "corner"):
        if key not in header:
            raise ReportError(f"{path}: no '# {key}' line")
    if header["side"] != side:
        raise ReportError(f"{path}: the {header['side']} side where the {side} side belongs")
    if not groups:
        raise ReportError(f"{path}: no port groups")
    return header, files, groups


def within(path, folders):
    return any(Path(path).resolve().is_relative_to(Path(folder).resolve()) for folder in folders)


def check_run(folder, tolerance, allowed):
    """The run's name, the lines of its table, its faults, and its worst setup and hold differences in ns."""
    faults = []
    reports = {}
    for side in SIDES:
        try:
            reports[side] = read_report(Path(folder) / f"{side}.txt", side)
        except ReportError as error:
            faults.append(str(error))
    if faults:
        return str(folder), [], faults, None, None
    (project_head, project_files, project), (handoff_head, handoff_files, handoff) = reports["project"], reports["handoff"]

    for key in ("level", "mode", "corner"):
        if project_head[key] != handoff_head[key]:
            faults.append(f"the reports differ in {key}: {project_head[key]} and {handoff_head[key]}")
    layout = [name for name in project_files if name.endswith((".v", ".spef"))]
    if sorted(layout) != sorted(name for name in handoff_files if name.endswith((".v", ".spef"))) or len(layout) != 2:
        faults.append("the two sides did not read the same netlist and parasitics")
    for name in handoff_files:
        if not within(name, allowed):
            faults.append(f"the hand-off side read {name}, which is neither delivered nor the kit's")
    constraints = [name for name in handoff_files if name.endswith(".sdc")]
    if len(constraints) != 1:
        faults.append("the hand-off side names no single constraint file")
    else:
        text = Path(constraints[0]).read_text() if Path(constraints[0]).is_file() else ""
        for number, line in enumerate(text.splitlines(), 1):
            if LEFT_OVER.search(line.split("#", 1)[0]):
                faults.append(f"{constraints[0]}:{number} does not stand alone: {line.strip()}")

    lines = []
    worst = {"setup": 0.0, "hold": 0.0}
    for key in sorted(set(project) | set(handoff)):
        direction, ports = key
        label = f"{direction} {{{ports}}}"
        if key not in handoff:
            faults.append(f"{label} is missing from the hand-off constraints")
            continue
        if key not in project:
            faults.append(f"{label} is not in the project's constraints")
            continue
        if project[key][2] != handoff[key][2]:
            faults.append(f"{label} has {project[key][2]} ports in the project's constraints, {handoff[key][2]} here")
        cells = []
        for index, check in enumerate(("setup", "hold")):
            mine, theirs = handoff[key][index], project[key][index]
            if mine is None or theirs is None:
                faults.append(f"{label} {check}: no timed path on the {'hand-off' if mine is None else 'project'} side")
                cells.append(f"{check} none")
                continue
            difference = mine - theirs
            worst[check] = max(worst[check], abs(difference))
            cells.append(f"{check} {theirs:8.4f} {mine:8.4f} {difference * 1000:+7.1f} ps")
            if abs(difference) > tolerance:
                faults.append(f"{label} {check}: hand-off {mine:.4f} ns, project {theirs:.4f} ns, "
                              f"{difference * 1000:+.1f} ps")
        lines.append(f"  {label:<60} " + "   ".join(cells))
    name = " ".join(project_head[key] for key in ("level", "mode", "corner"))
    return name, lines, faults, worst["setup"], worst["hold"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="folders with project.txt and handoff.txt of one level, mode and corner")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    parser.add_argument("--allow", action="append", default=[],
                        help="folder that the hand-off side may read from, given once for each")
    args = parser.parse_args()

    failed = 0
    for folder in args.runs:
        name, lines, faults, setup, hold = check_run(folder, args.tolerance, args.allow)
        print(f"{name}: worst slack of each port group, project and hand-off (ns)")
        print("\n".join(lines))
        if faults:
            failed += 1
            print(f"FAIL {name}: " + "; ".join(faults))
        else:
            print(f"PASS {name}: {len(lines)} groups, setup within {setup * 1000:.1f} ps, "
                  f"hold within {hold * 1000:.1f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
