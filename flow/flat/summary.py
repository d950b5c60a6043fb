#!/usr/bin/env python3
"""Tables of flat timing runs, per run and across runs, and their verdict."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
CLASSES = ("in", "out", "inside")
GROUPS = ("core_in", "core_out", "scan_in", "scan_out", "ring_in", "ring_out")
CLOCKS = ("clk", "ring_clk")
RC = {"slow": "maximum RC", "fast": "minimum RC"}

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ENDPOINT = re.compile(rf"^(\S+) \([^()]*\)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((?:MET|VIOLATED)\)$")
GROUP = re.compile(r"^(?:max_delay/setup|min_delay/hold) group \S.*$")
LAYOUT = [re.compile(pattern) for pattern in (
    r"^$", r"^\s+Required\s+Actual$", r"^Endpoint\s+Delay\s+Delay\s+Slack$", r"^-+$")]
NO_PATHS = re.compile(r"^No paths found\.$")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
OVERALL = re.compile(rf"^(setup_wns|setup_tns|hold_wns|hold_tns) ({NUMBER}|-?INF)$")
MEAN = re.compile(rf"^(\S+) ({'|'.join(CLOCKS)}) mean ({NUMBER})$")
PORTS = re.compile(rf"^(\S+) ({'|'.join(GROUPS)}) max ({NUMBER}|none) min ({NUMBER}|none)$")
INPUT = re.compile(r"^(lef|liberty|top_netlist|partition_netlist|top_spef|partition_spef|sdc) (\S+)$")
REFERENCE = re.compile(rf"^({'|'.join(CLOCKS)}) mean ({NUMBER}) registers (\d+) reference (\S+)$")
PENDING_KEY = "flat-timing"


class Fault(Exception):
    pass


def lines_of(path):
    if not path.is_file():
        raise Fault(f"{path}: missing")
    return path.read_text().splitlines()


def unread(path, number, line):
    return Fault(f"{path}:{number}: cannot read '{line}'")


def value(text):
    number = float(text.replace("INF", "inf"))
    return None if math.isinf(number) else number


def endpoints(path):
    """Worst slack of each endpoint in a report of one line per endpoint."""
    slacks = {}
    groups = 0
    empty = False
    for number, line in enumerate(lines_of(path), 1):
        match = ENDPOINT.match(line)
        if match:
            slack = float(match[4])
            slacks[match[1]] = min(slack, slacks.get(match[1], slack))
        elif GROUP.match(line):
            groups += 1
        elif NO_PATHS.match(line):
            empty = True
        elif not any(pattern.match(line) for pattern in LAYOUT):
            raise unread(path, number, line)
    if not groups and not empty:
        raise Fault(f"{path}: neither a path group nor 'No paths found.'")
    return slacks


def section(slacks):
    values = list(slacks.values())
    return {
        "wns": min(values) if values else None,
        "tns": sum(min(slack, 0.0) for slack in values),
        "ends": len(values),
        "fails": sum(1 for slack in values if slack < 0),
    }


def read_overall(path):
    found = {}
    for number, line in enumerate(lines_of(path), 1):
        match = OVERALL.match(line)
        if not match:
            raise unread(path, number, line)
        found[match[1]] = value(match[2])
    missing = [key for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns") if key not in found]
    if missing:
        raise Fault(f"{path}: no {', '.join(missing)}")
    return found


def read_annotation(path):
    found = {}
    for number, line in enumerate(lines_of(path), 1):
        match = ANNOTATION.match(line)
        if match:
            found[match[2]] = int(match[1])
        elif line:
            raise unread(path, number, line)
    if set(found) != {"unannotated", "partially unannotated"}:
        raise Fault(f"{path}: no count of drivers without parasitics")
    return found


def read_ports(path, instances):
    means = {}
    groups = {}
    for number, line in enumerate(lines_of(path), 1):
        match = MEAN.match(line)
        if match:
            means[match[1], match[2]] = float(match[3])
            continue
        match = PORTS.match(line)
        if not match:
            raise unread(path, number, line)
        groups[match[1], match[2]] = tuple(None if text == "none" else float(text) for text in match.group(3, 4))
    rows = []
    for instance in instances:
        for clock in CLOCKS:
            if (instance, clock) not in means:
                raise Fault(f"{path}: no mean arrival of {clock} in {instance}")
        for group in GROUPS:
            if (instance, group) not in groups:
                raise Fault(f"{path}: no {group} of {instance}")
            clock = "ring_clk" if group.startswith("ring") else "clk"
            longest, shortest = groups[instance, group]
            rows.append({"instance": instance, "ports": group, "clock": clock, "mean": means[instance, clock],
                         "max": longest, "min": shortest})
    return rows


def read_reference(path):
    found = {}
    for number, line in enumerate(lines_of(path), 1):
        match = REFERENCE.match(line)
        if not match:
            raise unread(path, number, line)
        found[match[1]] = {"clock": match[1], "mean": float(match[2]), "registers": int(match[3]), "pin": match[4]}
    for clock in CLOCKS:
        if clock not in found:
            raise Fault(f"{path}: the top's ports on {clock} name no reference")
    return [found[clock] for clock in CLOCKS]


def read_inputs(path):
    found = {}
    for number, line in enumerate(lines_of(path), 1):
        match = INPUT.match(line)
        if not match:
            raise unread(path, number, line)
        found.setdefault(match[1], []).append(match[2])
    return found


def origin(spef):
    """The comment that the parasitics step leaves in its SPEF, or else the file's name."""
    with open(spef, errors="replace") as text:
        for number, line in enumerate(text):
            if line.startswith("// "):
                return line[3:].strip()
            if line.startswith("*D_NET") or number > 100:
                break
    return f"read from {spef}"


def run(folder, mode, corner, instances):
    inputs = read_inputs(folder / "inputs.txt")
    for key in ("top_netlist", "partition_netlist", "top_spef", "partition_spef", "sdc"):
        if key not in inputs:
            raise Fault(f"{folder / 'inputs.txt'}: no {key}")
    overall = read_overall(folder / "overall.txt")
    rows = [{"instance": "all", "paths": "", "ends": None,
             "setup": {"wns": overall["setup_wns"], "tns": overall["setup_tns"], "ends": None, "fails": None},
             "hold": {"wns": overall["hold_wns"], "tns": overall["hold_tns"], "ends": None, "fails": None}}]
    for instance in instances:
        for paths in CLASSES:
            row = {"instance": instance, "paths": paths}
            for check in CHECKS:
                row[check] = section(endpoints(folder / f"{instance}.{paths}.{check}.rpt"))
            rows.append(row)
    row = {"instance": "top", "paths": "own"}
    for check in CHECKS:
        row[check] = section(endpoints(folder / f"top.own.{check}.rpt"))
    rows.append(row)
    return {
        "run": folder.name, "mode": mode, "corner": corner, "rc": RC[corner],
        "sources": {
            "top": [inputs["top_netlist"][0], origin(inputs["top_spef"][0])],
            "partition": [inputs["partition_netlist"][0], origin(inputs["partition_spef"][0])],
            "sdc": inputs["sdc"][0],
        },
        "annotation": read_annotation(folder / "annotation.rpt"),
        "reference": read_reference(folder / "reference.txt"),
        "paths": rows,
        "ports": read_ports(folder / "ports.txt", instances),
    }


def ns(number):
    return "-" if number is None else f"{number:.3f}"


def count(number):
    return "-" if number is None else str(number)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def reference_lines(result):
    return [f"Top ports on {item['clock']} count from {item['pin']}, nearest the mean clock arrival "
            f"of the top's {item['registers']} flip-flops ({item['mean']:.3f} ns)" for item in result["reference"]]


def path_rows(result, with_run):
    rows = []
    for row in result["paths"]:
        cells = [result["run"]] if with_run else []
        cells += [row["instance"], row["paths"] or "all paths"]
        for check in CHECKS:
            figures = row[check]
            cells += [ns(figures["wns"]), ns(figures["tns"]), count(figures["ends"]), count(figures["fails"])]
        rows.append(cells)
    return rows


def port_rows(result, with_run):
    rows = []
    for row in result["ports"]:
        cells = [result["run"]] if with_run else []
        rows.append(cells + [row["instance"], row["ports"], row["clock"], ns(row["mean"]), ns(row["max"]), ns(row["min"])])
    return rows


PATH_HEADER = ["Instance", "Paths", "Setup WNS", "Setup TNS", "Ends", "Fails", "Hold WNS", "Hold TNS", "Ends", "Fails"]
PORT_HEADER = ["Instance", "Ports", "Clock", "Mean arrival", "Max", "Min"]


def write_run(result, path):
    sources = result["sources"]
    lines = [
        f"Flat timing in mode {result['mode']} at the {result['corner']} corner with {result['rc']} ({result['run']})",
        f"Top: {sources['top'][0]}, parasitics {sources['top'][1]}",
        f"Partition: {sources['partition'][0]}, parasitics {sources['partition'][1]}",
        f"Constraints: {sources['sdc']}",
        f"Drivers without parasitics: {result['annotation']['unannotated']}, "
        f"partly without: {result['annotation']['partially unannotated']}",
        *reference_lines(result),
        "",
        "Slack in ns, TNS summed over endpoints",
        *table(PATH_HEADER, path_rows(result, False)),
        "",
        "Port delays that would cover this placement, in ns from the partition's mean clock arrival",
        *table(PORT_HEADER, port_rows(result, False)),
    ]
    path.write_text("\n".join(lines) + "\n")


def combine(output, folders):
    results = []
    for folder in folders:
        source = folder / "summary.json"
        if not source.is_file():
            raise Fault(f"{source}: missing")
        results.append(json.loads(source.read_text()))
    lines = ["Flat timing of every run", ""]
    for result in results:
        sources = result["sources"]
        lines.append(f"{result['run']}: mode {result['mode']}, {result['corner']} corner, {result['rc']}, "
                     f"top parasitics {sources['top'][1]}, partition parasitics {sources['partition'][1]}, "
                     f"{result['annotation']['unannotated']} drivers without parasitics")
        lines += ["  " + line for line in reference_lines(result)]
    lines += ["", "Slack in ns, TNS summed over endpoints"]
    lines += table(["Run"] + PATH_HEADER, [row for result in results for row in path_rows(result, True)])
    lines += ["", "Port delays that would cover each placement, in ns from the partition's mean clock arrival"]
    lines += table(["Run"] + PORT_HEADER, [row for result in results for row in port_rows(result, True)])
    output.write_text("\n".join(lines) + "\n")


def read_pending(path):
    """The reason that the pending list gives for flat timing, or None."""
    reason = None
    for number, line in enumerate(lines_of(path), 1):
        words = line.split(None, 1)
        if not words or words[0] != PENDING_KEY:
            continue
        reason = words[1].strip() if len(words) > 1 else ""
        if not reason:
            raise Fault(f"{path}:{number}: {PENDING_KEY} gives no reason")
    return reason


def verdict(folders, pending):
    results = []
    for folder in folders:
        source = folder / "summary.json"
        if not source.is_file():
            raise Fault(f"{source}: missing")
        results.append(json.loads(source.read_text()))
    reason = read_pending(pending)

    misses = []
    worst = {}
    for result in results:
        for check in CHECKS:
            timed = [row for row in result["paths"] if row[check]["wns"] is not None]
            if not any(row["instance"] == "all" for row in timed):
                raise Fault(f"{result['run']}: no {check} path was timed")
            wns = min(row[check]["wns"] for row in timed)
            worst[check] = min(wns, worst.get(check, wns))
            if wns < 0:
                where = [f"{row['instance']} {row['paths']}" for row in timed
                         if row["instance"] != "all" and row[check]["wns"] < 0] or ["all paths"]
                tns = next(row[check]["tns"] for row in timed if row["instance"] == "all")
                misses.append(f"{result['run']} {check} WNS {ns(wns)} ns, TNS {ns(tns)} ns ({', '.join(where)})")

    lines = []
    if misses and reason is not None:
        lines += [f"PENDING {PENDING_KEY}  {miss}  ({reason})" for miss in misses]
    elif misses:
        lines += [f"FAIL    {PENDING_KEY}  {miss}" for miss in misses]
    elif reason is not None:
        lines.append(f"FAIL    {PENDING_KEY}  listed in {pending} but nothing fails under it")
    else:
        lines.append(f"PASS    {PENDING_KEY}  {len(results)} runs, worst setup {ns(worst['setup'])} ns, "
                     f"worst hold {ns(worst['hold'])} ns")
    failed = any(line.startswith("FAIL") for line in lines)
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("run", help="tabulate one run's reports into its summary.txt")
    one.add_argument("folder", type=Path)
    one.add_argument("--mode", required=True)
    one.add_argument("--corner", required=True, choices=sorted(RC))
    one.add_argument("--instances", required=True, nargs="+")
    every = commands.add_parser("combine", help="join the runs' summaries into one table")
    every.add_argument("output", type=Path)
    every.add_argument("folders", type=Path, nargs="+")
    judge = commands.add_parser("verdict", help="fail on negative slack in any run unless the pending list excuses it")
    judge.add_argument("folders", type=Path, nargs="+")
    judge.add_argument("--pending", type=Path, required=True)
    args = parser.parse_args()

    try:
        if args.command == "run":
            result = run(args.folder, args.mode, args.corner, args.instances)
            (args.folder / "summary.json").write_text(json.dumps(result, indent=1) + "\n")
            write_run(result, args.folder / "summary.txt")
            print((args.folder / "summary.txt").read_text(), end="")
        elif args.command == "combine":
            combine(args.output, args.folders)
            print(args.output.read_text(), end="")
        else:
            lines, failed = verdict(args.folders, args.pending)
            print("\n".join(lines))
            if failed:
                sys.exit(1)
    except Fault as fault:
        sys.exit(f"flat timing: {fault}")


if __name__ == "__main__":
    main()
