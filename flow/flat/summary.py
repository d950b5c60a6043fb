#!/usr/bin/env python3
"""Tables of flat timing runs, per run and across runs, and their verdict."""

import argparse
import hashlib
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
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)$")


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


def worst_paths(path):
    """Worst slack and number of paths in a report of whole paths."""
    starts = 0
    slacks = []
    empty = False
    for line in lines_of(path):
        if line.startswith("Startpoint: "):
            starts += 1
        elif NO_PATHS.match(line):
            empty = True
        else:
            match = SLACK.match(line)
            if match:
                slacks.append(float(match[1]))
    if starts != len(slacks):
        raise Fault(f"{path}: {starts} paths but {len(slacks)} slacks")
    if not starts and not empty:
        raise Fault(f"{path}: neither a path nor 'No paths found.'")
    return {"wns": min(slacks) if slacks else None, "paths": starts}


def release(folder, instance, port, synchronizer):
    """Worst release slack from a reset port into one placement, once every pin that the raw reset
    reaches there has a timed path and both synchronizer stages are among them."""
    reached = [line.strip().replace("\\", "") for line in lines_of(folder / f"{instance}.{port}.reached.txt")
               if line.strip()]
    if not reached:
        raise Fault(f"{folder}: {port} reaches no pin of {instance}")
    slacks = {name.replace("\\", ""): slack
              for name, slack in endpoints(folder / f"{instance}.{port}.release.rpt").items()}
    worst_paths(folder / f"{instance}.{port}.release.paths.rpt")
    for stage in (1, 2):
        pattern = re.compile(rf"^{re.escape(instance)}/{re.escape(synchronizer)}\.stage{stage}_q[^/]*/\S+$")
        if not any(pattern.match(name) for name in slacks):
            raise Fault(f"{folder}: no timed release from {port} to {instance}/{synchronizer}.stage{stage}_q")
    untimed = [name for name in reached if name not in slacks]
    if untimed:
        raise Fault(f"{folder}: {len(untimed)} of {len(reached)} pins that {port} reaches in {instance} "
                    f"have no timed release, the first {untimed[0]}")
    end = min(slacks, key=lambda name: (slacks[name], name))
    return {"instance": instance, "port": port, "reached": len(reached), "timed": len(slacks),
            "wns": slacks[end], "end": end}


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


def run(folder, mode, corner, instances, resets):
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
    boundary = []
    for instance in instances:
        for group in GROUPS:
            row = {"instance": instance, "ports": group}
            for check in CHECKS:
                row[check] = worst_paths(folder / f"{instance}.{group}.{check}.rpt")
            boundary.append(row)
    releases = [release(folder, instance, port, synchronizer)
                for instance in instances for port, synchronizer in resets.items()]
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
        "boundary": boundary,
        "resets": releases,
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


def boundary_rows(result, with_run):
    rows = []
    for row in result["boundary"]:
        cells = [result["run"]] if with_run else []
        cells += [row["instance"], row["ports"]]
        for check in CHECKS:
            cells += [ns(row[check]["wns"]), count(row[check]["paths"])]
        rows.append(cells)
    return rows


def reset_rows(result, with_run):
    rows = []
    for row in result["resets"]:
        cells = [result["run"]] if with_run else []
        rows.append(cells + [row["instance"], row["port"], str(row["reached"]), str(row["timed"]), ns(row["wns"]),
                             row["end"]])
    return rows


BOUNDARY_HEADER = ["Instance", "Ports", "Setup WNS", "Paths", "Hold WNS", "Paths"]
RESET_HEADER = ["Instance", "Port", "Reached", "Timed", "Release slack", "Worst endpoint"]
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
        "Worst of the boundary paths written in full, by group of partition pins, slack in ns",
        *table(BOUNDARY_HEADER, boundary_rows(result, False)),
        "",
        "Release of the raw resets from the top's port to every pin they reach in each placement, slack in ns",
        *table(RESET_HEADER, reset_rows(result, False)),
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
    lines += ["", "Worst of the boundary paths written in full, by group of partition pins, slack in ns"]
    lines += table(["Run"] + BOUNDARY_HEADER, [row for result in results for row in boundary_rows(result, True)])
    lines += ["", "Release of the raw resets from the top's port to every pin they reach in each placement, slack in ns"]
    lines += table(["Run"] + RESET_HEADER, [row for result in results for row in reset_rows(result, True)])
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
        if "resets" not in result or not result["resets"]:
            raise Fault(f"{result['run']}: no reset release was timed")
        for row in result["resets"]:
            worst["release"] = min(row["wns"], worst.get("release", row["wns"]))
            if row["wns"] < 0:
                misses.append(f"{result['run']} release of {row['port']} into {row['instance']} "
                              f"{ns(row['wns'])} ns at {row['end']}")

    lines = []
    if misses and reason is not None:
        lines += [f"PENDING {PENDING_KEY}  {miss}  ({reason})" for miss in misses]
    elif misses:
        lines += [f"FAIL    {PENDING_KEY}  {miss}" for miss in misses]
    elif reason is not None:
        lines.append(f"FAIL    {PENDING_KEY}  listed in {pending} but nothing fails under it")
    else:
        lines.append(f"PASS    {PENDING_KEY}  {len(results)} runs, worst setup {ns(worst['setup'])} ns, "
                     f"worst hold {ns(worst['hold'])} ns, worst reset release {ns(worst['release'])} ns")
    failed = any(line.startswith("FAIL") for line in lines)
    return lines, failed


def signoff_slacks(path):
    """Worst slack of each endpoint, and the worst of the run, as the sign-off run left them."""
    slacks = {"max": {}, "min": {}}
    worst = {}
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks:
                raise unread(path, number, line)
            slack = float(fields[4])
            found = slacks[fields[1]]
            found[fields[5]] = min(slack, found.get(fields[5], slack))
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in slacks:
                raise unread(path, number, line)
            worst[fields[1]] = float(fields[2])
    for side in slacks:
        if side not in worst or not slacks[side]:
            raise Fault(f"{path}: no {'setup' if side == 'max' else 'hold'} slack")
    return slacks, worst


def same_layout(report, layout):
    """Stop unless the sign-off run whose report this is read the same DEF."""
    if not report.is_file():
        raise Fault(f"{report}: missing, so there are no sign-off parasitics for {layout}")
    if not layout.is_file():
        raise Fault(f"{layout}: missing")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError, TypeError):
        raise Fault(f"{report}: no list of inputs")
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    read = {name: value for name, value in inputs.items() if name.endswith(".def")}
    if digest not in read.values():
        raise Fault(f"{report}: the sign-off run read {', '.join(read) or 'no DEF'}, not {layout} as it is now "
                    f"(SHA-256 {digest[:16]}); time that layout with the sign-off command again")


# Endpoints whose sign-off slack lies within this much of the worst count as near the worst.
NEAR = 0.5


def compare(level, mode, corner, folder, signoff, count=10):
    inputs = read_inputs_level(folder / "inputs.txt")
    overall = read_overall(folder / "overall.txt")
    theirs, their_worst = signoff_slacks(signoff)
    result = {"level": level, "mode": mode, "corner": corner, "spef": origin(inputs["spef"][0]),
              "signoff": str(signoff), "checks": {}}
    for check, side in (("setup", "max"), ("hold", "min")):
        ours = endpoints(folder / f"{check}.ends.rpt")
        common = [name for name in theirs[side] if name in ours]
        if not common:
            raise Fault(f"{folder}: no {check} endpoint in common with {signoff}")
        gaps = [ours[name] - theirs[side][name] for name in common]
        kinder = max(common, key=lambda name: ours[name] - theirs[side][name])
        near = [name for name in common if theirs[side][name] <= their_worst[side] + NEAR]
        near_kinder = max(near or common, key=lambda name: ours[name] - theirs[side][name])
        worst_theirs = sorted(theirs[side], key=lambda name: (theirs[side][name], name))[:count]
        worst_ours = sorted(ours, key=lambda name: (ours[name], name))[:count]
        result["checks"][check] = {
            "flat": overall[f"{check}_wns"], "signoff": their_worst[side],
            "ends": len(ours), "signoff_ends": len(theirs[side]), "common": len(common),
            "mean_gap": sum(gaps) / len(gaps),
            "kinder": {"end": kinder, "gap": ours[kinder] - theirs[side][kinder], "signoff": theirs[side][kinder]},
            "near_kinder": {"end": near_kinder, "gap": ours[near_kinder] - theirs[side][near_kinder]},
            "shared_worst": len(set(worst_theirs) & set(worst_ours)),
            "worst": [{"end": name, "signoff": theirs[side][name], "flat": ours.get(name)} for name in worst_theirs],
        }
    return result


def read_inputs_level(path):
    found = {}
    for number, line in enumerate(lines_of(path), 1):
        match = re.match(r"^(lef|liberty|netlist|spef|sdc) (\S+)$", line)
        if not match:
            raise unread(path, number, line)
        found.setdefault(match[1], []).append(match[2])
    for key in ("netlist", "spef", "sdc"):
        if key not in found:
            raise Fault(f"{path}: no {key}")
    return found


def correlate(output, folders, signoff_dirs, corners, tolerance):
    results = []
    for folder in folders:
        mode, corner = folder.name.rsplit("_", 1)
        if corner not in corners:
            raise Fault(f"{folder}: no sign-off corner is given for {corner}")
        level = folder.parent.name
        if level not in signoff_dirs:
            raise Fault(f"{folder}: no sign-off run is given for {level}")
        signoff = signoff_dirs[level] / "timing" / mode / corners[corner] / "sta.tsv"
        results.append(compare(level, mode, corner, folder, signoff))

    def gap(first, second):
        return "-" if first is None or second is None else f"{first - second:+.3f}"

    lines = ["Each level alone in the flat session against the last sign-off run of the same layout",
             "Slack in ns, difference is flat less sign-off (positive where flat timing is kinder)", ""]
    rows = []
    for result in results:
        for check in CHECKS:
            figures = result["checks"][check]
            rows.append([result["level"], result["mode"], result["corner"], check, ns(figures["flat"]),
                         ns(figures["signoff"]), gap(figures["flat"], figures["signoff"]),
                         f"{figures['mean_gap']:+.3f}", f"{figures['kinder']['gap']:+.3f}",
                         f"{figures['near_kinder']['gap']:+.3f}",
                         f"{figures['shared_worst']}/{len(figures['worst'])}",
                         f"{figures['common']}/{figures['signoff_ends']}"])
    lines += table(["Level", "Mode", "Corner", "Check", "Flat WNS", "Sign-off WNS", "Difference",
                    "Mean difference", "Kindest", f"Kindest within {NEAR} ns", "Shared of ten worst",
                    "Ends in common"], rows)
    for result in results:
        lines += ["", f"{result['level']} {result['mode']} {result['corner']}: parasitics {result['spef']}, "
                      f"sign-off {result['signoff']}"]
        for check in CHECKS:
            figures = result["checks"][check]
            lines.append(f"  {check}: kindest endpoint {figures['kinder']['end']} ({figures['kinder']['gap']:+.3f}, "
                         f"sign-off slack {ns(figures['kinder']['signoff'])}), kindest within {NEAR} ns of the worst "
                         f"{figures['near_kinder']['end']} ({figures['near_kinder']['gap']:+.3f})")
            lines += ["    " + line for line in table(
                ["Endpoint", "Sign-off", "Flat", "Difference"],
                [[item["end"], ns(item["signoff"]), ns(item["flat"]), gap(item["flat"], item["signoff"])]
                 for item in figures["worst"]])]
    misses = []
    for result in results:
        for check in CHECKS:
            figures = result["checks"][check]
            where = f"{result['level']} {result['mode']} {result['corner']} {check}"
            if figures["flat"] is None or figures["flat"] - figures["signoff"] > tolerance:
                misses.append(f"{where}: flat WNS {ns(figures['flat'])} ns against {ns(figures['signoff'])} ns")
            if figures["near_kinder"]["gap"] > tolerance:
                misses.append(f"{where}: {figures['near_kinder']['end']} is {figures['near_kinder']['gap']:.3f} ns "
                              f"kinder than sign-off")
    lines.append("")
    if misses:
        lines += [f"FAIL    flat-correlation  {miss}, over {tolerance:.3f} ns" for miss in misses]
    else:
        lines.append(f"PASS    flat-correlation  {len(results)} runs, flat timing nowhere kinder than sign-off by "
                     f"more than {tolerance:.3f} ns at the worst slack or within {NEAR} ns of it")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.with_suffix(".json").write_text(json.dumps(results, indent=1) + "\n")
    output.write_text("\n".join(lines) + "\n")
    return bool(misses)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("run", help="tabulate one run's reports into its summary.txt")
    one.add_argument("folder", type=Path)
    one.add_argument("--mode", required=True)
    one.add_argument("--corner", required=True, choices=sorted(RC))
    one.add_argument("--instances", required=True, nargs="+")
    one.add_argument("--reset", action="append", required=True,
                     help="PORT=SYNCHRONIZER, the raw reset port and the instance of its synchronizer in the partition")
    every = commands.add_parser("combine", help="join the runs' summaries into one table")
    every.add_argument("output", type=Path)
    every.add_argument("folders", type=Path, nargs="+")
    judge = commands.add_parser("verdict", help="fail on negative slack in any run unless the pending list excuses it")
    judge.add_argument("folders", type=Path, nargs="+")
    judge.add_argument("--pending", type=Path, required=True)
    alone = commands.add_parser("correlate", help="set each level timed alone beside its sign-off run")
    alone.add_argument("output", type=Path)
    alone.add_argument("folders", type=Path, nargs="+")
    alone.add_argument("--signoff", action="append", required=True, help="LEVEL=FOLDER of that level's sign-off run")
    alone.add_argument("--corner", action="append", required=True, help="CORNER=NAME of the sign-off corner")
    alone.add_argument("--tolerance", type=float, required=True, help="ns by which flat timing may be kinder")
    layout = commands.add_parser("layout", help="stop unless a sign-off run read this DEF")
    layout.add_argument("report", type=Path)
    layout.add_argument("layout", type=Path)
    args = parser.parse_args()

    try:
        if args.command == "run":
            resets = dict(item.split("=", 1) for item in args.reset)
            result = run(args.folder, args.mode, args.corner, args.instances, resets)
            (args.folder / "summary.json").write_text(json.dumps(result, indent=1) + "\n")
            write_run(result, args.folder / "summary.txt")
            print((args.folder / "summary.txt").read_text(), end="")
        elif args.command == "combine":
            combine(args.output, args.folders)
            print(args.output.read_text(), end="")
        elif args.command == "correlate":
            corners = dict(item.split("=", 1) for item in args.corner)
            signoff = {level: Path(folder) for level, folder in (item.split("=", 1) for item in args.signoff)}
            failed = correlate(args.output, args.folders, signoff, corners, args.tolerance)
            print(args.output.read_text(), end="")
            if failed:
                sys.exit(1)
        elif args.command == "layout":
            same_layout(args.report, args.layout)
        else:
            lines, failed = verdict(args.folders, args.pending)
            print("\n".join(lines))
            if failed:
                sys.exit(1)
    except Fault as fault:
        sys.exit(f"flat timing: {fault}")


if __name__ == "__main__":
    main()
