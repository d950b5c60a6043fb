#!/usr/bin/env python3
import argparse
import statistics
import sys
from pathlib import Path

CLOCKS = ("clk", "ring_clk")
PORT_GROUPS = {
    "ingress_in": "in_data, in_valid",
    "ingress_out": "in_ready",
    "egress_out": "out_data, out_valid",
    "egress_in": "out_ready",
    "ring_in": "ring_in_data, ring_in_frame",
    "ring_out": "ring_out_data, ring_out_frame",
}
CELL_KINDS = ("register", "gate", "other")


class Fault(Exception):
    pass


class Corner:
    def __init__(self, name):
        self.name = name
        self.mode = None
        self.inputs = {}
        self.annotation = {}
        self.references = {}
        self.sinks = {}
        self.pins = {}
        self.ports = {}
        self.slacks = {}


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fault(f"{where}: '{text}' is no number")


# READING
# Each line must be of a known kind with the right number of fields, and the file must end with
# the line that the session writes last.
def read_corner(path, name):
    if not path.is_file():
        raise Fault(f"{path}: missing, the {name} session did not finish")
    corner = Corner(name)
    complete = False
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        fields = line.split()
        if complete or not fields:
            raise Fault(f"{where}: cannot read '{line}'")
        kind, rest = fields[0], fields[1:]
        if kind == "corner" and len(rest) == 1:
            if rest[0] != name:
                raise Fault(f"{where}: corner {rest[0]}, expected {name}")
        elif kind == "mode" and len(rest) == 1:
            corner.mode = rest[0]
        elif kind == "input" and len(rest) == 2:
            corner.inputs[rest[0]] = rest[1]
        elif kind == "annotation" and len(rest) == 2:
            corner.annotation[rest[0]] = int(number(rest[1], where))
        elif kind == "reference" and len(rest) == 4 and rest[0] in CLOCKS:
            corner.references[rest[0]] = (number(rest[1], where), rest[2], number(rest[3], where))
        elif kind == "sink" and len(rest) == 6 and rest[0] in CLOCKS and rest[2] in ("flop", "macro"):
            clock, owner, sink_kind, pin = rest[:4]
            early, late = number(rest[4], where), number(rest[5], where)
            corner.sinks[(clock, pin)] = (owner, sink_kind, early, late)
        elif kind == "pin" and len(rest) == 4 and rest[0] in CLOCKS:
            corner.pins[(rest[0], rest[1])] = (number(rest[2], where), number(rest[3], where))
        elif kind == "port" and len(rest) == 3 and rest[0] in PORT_GROUPS and rest[1] in CELL_KINDS:
            corner.ports.setdefault(rest[0], {})[rest[2]] = rest[1]
        elif kind == "slack" and len(rest) == 5 and rest[0] in PORT_GROUPS and rest[1] in ("max", "min"):
            key = (rest[0], rest[1])
            slack = number(rest[2], where)
            corner.slacks[key] = min(slack, corner.slacks.get(key, slack))
        elif kind == "complete" and not rest:
            complete = True
        else:
            raise Fault(f"{where}: cannot read '{line}'")
    if not complete:
        raise Fault(f"{path}: stops before its end")
    return corner


def check_corner(corner, mode, instances, spefs):
    if corner.mode != mode:
        raise Fault(f"{corner.name}: mode {corner.mode}, expected {mode}")
    for role, spef in spefs.items():
        read = corner.inputs.get(role)
        if read is None or Path(read).resolve() != Path(spef).resolve():
            raise Fault(f"{corner.name}: {role} read from {read}, expected {spef}")
    for kind in ("unannotated", "partially_unannotated"):
        if kind not in corner.annotation:
            raise Fault(f"{corner.name}: no count of {kind.replace('_', ' ')} drivers")
        if corner.annotation[kind]:
            raise Fault(f"{corner.name}: {corner.annotation[kind]} {kind.replace('_', ' ')} drivers")
    for clock in CLOCKS:
        if clock not in corner.references:
            raise Fault(f"{corner.name}: no reference of the port budgets on {clock}")
        for owner in ["top"] + instances:
            if not any(sink[0] == owner and sink[1] == "flop" and key[0] == clock
                       for key, sink in corner.sinks.items()):
                raise Fault(f"{corner.name}: no flip-flop of {owner} on {clock}")
        for instance in instances:
            if (clock, instance) not in corner.pins:
                raise Fault(f"{corner.name}: no arrival at {instance}/{clock}")
    sink_cells = {pin.rsplit("/", 1)[0] for _, pin in corner.sinks}
    for group in PORT_GROUPS:
        if group not in corner.ports:
            raise Fault(f"{corner.name}: no paths through the ports of {group}")
        for cell, kind in corner.ports[group].items():
            if kind == "register" and cell not in sink_cells:
                raise Fault(f"{corner.name}: register {cell} on the paths of {group} is clocked by no rising edge")
        for side in ("max", "min"):
            if (group, side) not in corner.slacks:
                raise Fault(f"{corner.name}: no {'setup' if side == 'max' else 'hold'} slack for {group}")


# FIGURES
# Every arrival is midway between the early and the late arrival of the rising edge.
def midway(early, late):
    return (early + late) / 2


def spread(times):
    return min(times), statistics.mean(times), max(times)


def sink_groups(corner, clock, instances):
    groups = {}
    for (sink_clock, _), (owner, kind, early, late) in corner.sinks.items():
        if sink_clock == clock:
            groups.setdefault((owner, kind), []).append((midway(early, late), early, late))
    order = [("top", "flop"), ("top", "macro")]
    for instance in instances:
        order += [(instance, "flop"), (instance, "macro")]
    return [(key, groups[key]) for key in order if key in groups]


def port_registers(corner, group, clock):
    """Arrivals at the registers on a group's port paths that are sinks of this clock."""
    clock_pins = {}
    for (sink_clock, pin), (_, _, early, late) in corner.sinks.items():
        if sink_clock == clock:
            clock_pins.setdefault(pin.rsplit("/", 1)[0], []).append(midway(early, late))
    times = []
    for cell, kind in corner.ports[group].items():
        if kind == "register":
            times += clock_pins.get(cell, [])
    return times


# TABLES
def ns(value):
    return f"{value:.3f}"


def offset(value):
    return f"{value:+.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def report(corners, instances, mode, top):
    names = [corner.name for corner in corners]
    lines = [f"Clock insertion of {top} in mode {mode}, corners {', '.join(names)}",
             "Arrivals of the rising edge after the edge at the clock port, in ns, each midway between",
             "early and late arrival. Early and late give the extremes of the group.", ""]

    lines += ["Mean arrival at the top's own flip-flops, the reference of the port budgets", ""]
    rows = []
    for clock in CLOCKS:
        for corner in corners:
            mean, pin, arrival = corner.references[clock]
            flops = sum(1 for key, sink in corner.sinks.items() if key[0] == clock and sink[:2] == ("top", "flop"))
            rows.append([clock, corner.name, ns(mean), flops, pin, ns(arrival)])
    lines += table(["clock", "corner", "mean", "flip-flops", "reference pin", "arrival"], rows) + [""]

    lines += ["Insertion from the clock port", ""]
    rows = []
    for clock in CLOCKS:
        for corner in corners:
            for (owner, kind), times in sink_groups(corner, clock, instances):
                low, mean, high = spread([time for time, _, _ in times])
                label = f"{owner} {'flip-flops' if kind == 'flop' else 'SRAM clock pins'}"
                rows.append([clock, label, corner.name, len(times), ns(low), ns(mean), ns(high),
                             ns(min(early for _, early, _ in times)), ns(max(late for _, _, late in times))])
            for instance in instances:
                early, late = corner.pins[(clock, instance)]
                time = ns(midway(early, late))
                rows.append([clock, f"{instance} clock pin", corner.name, 1, time, time, time, ns(early), ns(late)])
    lines += table(["clock", "sinks", "corner", "count", "min", "mean", "max", "early", "late"], rows) + [""]

    lines += ["Insertion inside each placement, from its own clock pin", ""]
    rows = []
    for clock in CLOCKS:
        for corner in corners:
            for (owner, kind), times in sink_groups(corner, clock, instances):
                if owner == "top":
                    continue
                pin = midway(*corner.pins[(clock, owner)])
                low, mean, high = spread([time - pin for time, _, _ in times])
                label = f"{owner} {'flip-flops' if kind == 'flop' else 'SRAM clock pins'}"
                rows.append([clock, label, corner.name, len(times), ns(low), ns(mean), ns(high)])
    lines += table(["clock", "sinks", "corner", "count", "min", "mean", "max"], rows) + [""]

    lines += ["Registers on port paths, offset from the mean arrival at the top's own flip-flops", ""]
    rows = []
    for group, ports in PORT_GROUPS.items():
        for corner in corners:
            kinds = list(corner.ports[group].values())
            for clock in CLOCKS:
                times = port_registers(corner, group, clock)
                if not times:
                    continue
                mean = corner.references[clock][0]
                rows.append([ports, clock, corner.name, len(times), kinds.count("gate"),
                             offset(min(times) - mean), offset(max(times) - mean)])
    lines += table(["ports", "clock", "corner", "registers", "clock gates", "min", "max"], rows) + [""]

    lines += ["Worst slack through each group of ports", ""]
    rows = []
    for group, ports in PORT_GROUPS.items():
        for corner in corners:
            rows.append([ports, corner.name, ns(corner.slacks[(group, "max")]), ns(corner.slacks[(group, "min")])])
    lines += table(["ports", "corner", "setup", "hold"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Table of clock insertion from the flat sessions of each corner.")
    parser.add_argument("output", type=Path)
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME=FILE of one corner's session output, in the order of the table")
    parser.add_argument("--spefs", action="append", required=True,
                        help="NAME=TOP,PARTITION, the parasitics that the corner's session had to read")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        spefs = {}
        for item in args.spefs:
            name, files = item.split("=", 1)
            top_spef, partition_spef = files.split(",")
            spefs[name] = {"top_spef": top_spef, "partition_spef": partition_spef}
        corners = []
        for item in args.corner:
            name, path = item.split("=", 1)
            if name not in spefs:
                raise Fault(f"{name}: no parasitics given")
            corner = read_corner(Path(path), name)
            check_corner(corner, args.mode, args.instances, spefs[name])
            corners.append(corner)
        lines = report(corners, args.instances, args.mode, args.top)
    except Fault as fault:
        sys.exit(f"clock insertion: {fault}")
    args.output.write_text("\n".join(lines) + "\n")
    print(args.output.read_text(), end="")


if __name__ == "__main__":
    main()
