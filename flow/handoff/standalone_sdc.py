#!/usr/bin/env python3
"""Write a level's constraints for one mode and corner with every port delay counted from the clock edge at its port."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = {
    "slow": "1.08 V and 125 C",
    "typ": "1.20 V and 25 C",
    "fast": "1.32 V and -40 C",
}
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+(.*)$")
SIDE = re.compile(r"(-max|-min)\s+(\S+)")
REFERENCE = re.compile(r"\{\*\}\$(\w+)")
HELPER = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$")
LEFT_OVER = re.compile(r"\$|\bsource\b|at_mean_arrival|mean_clock_arrival|-reference_pin")


class ConstraintError(Exception):
    pass


def read_figures(path):
    """Header {key: value} and one row per port delay, in the order of the constraint file."""
    header = {}
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header.setdefault(key, value)
            continue
        fields = line.split("\t")
        if len(fields) != 10:
            raise ConstraintError(f"{path}:{number}: unreadable figures line {line!r}")
        command, side, clock, value, reference, early, late, arrival, pessimism, figure = fields
        try:
            row = {"command": command, "side": side, "clock": clock, "value": float(value),
                   "reference": None if reference == "-" else reference,
                   "pessimism": float(pessimism), "figure": float(figure)}
            if row["reference"]:
                row.update(early=float(early), late=float(late), arrival=float(arrival))
        except ValueError:
            raise ConstraintError(f"{path}:{number}: unreadable figures line {line!r}") from None
        rows.append(row)
    if not rows:
        raise ConstraintError(f"{path}: no port delays")
    return header, rows


def derivation(row):
    """The comment that shows how the delay was counted."""
    edge = next((name for name in ("early", "late") if abs(row["arrival"] - row[name]) < 1e-5), "timed")
    text = f"# {row['value']:g} ns {'plus' if row['command'] == 'set_input_delay' else 'less'} " \
           f"{row['arrival']:.4f} ns of {edge} arrival"
    if abs(row["pessimism"]) >= 5e-5:
        text += f" and {abs(row['pessimism']):.4f} ns of removed pessimism"
    return text


def rewrite(lines, rows):
    """The constraint lines with each reference replaced by its clock and each delay by its figure."""
    references = {}
    remaining = list(rows)
    out = []
    for number, line in enumerate(lines, 1):
        if HELPER.match(line):
            out.append("set_propagated_clock [all_clocks]")
            continue
        arrival = ARRIVAL.match(line)
        if arrival:
            references[arrival.group(1)] = arrival.group(2)
            continue
        delay = DELAY.match(line)
        if not delay:
            if LEFT_OVER.search(line.split("#", 1)[0]):
                raise ConstraintError(f"line {number} cannot stand alone: {line.strip()}")
            out.append(line)
            continue
        if not remaining:
            raise ConstraintError(f"line {number}: more port delays in the file than were timed")
        row = remaining.pop(0)
        indent, command, rest = delay.groups()
        side = SIDE.search(rest)
        if command != row["command"] or not side or side.group(1)[1:] != row["side"] \
                or abs(float(side.group(2)) - row["value"]) > 1e-9:
            raise ConstraintError(f"line {number} does not match the timed delay {row['command']} "
                                  f"-{row['side']} {row['value']:g}: {line.strip()}")
        reference = REFERENCE.search(rest)
        if reference:
            name = reference.group(1)
            if references.get(name) != row["clock"] or row["reference"] is None:
                raise ConstraintError(f"line {number}: ${name} is not the reference of clock {row['clock']}")
            rest = rest[:reference.start()] + f"-clock {row['clock']}" + rest[reference.end():]
            side = SIDE.search(rest)
            rest = rest[:side.start(2)] + f"{row['figure']:.4f}" + rest[side.end(2):]
            out.append(indent + derivation(row))
        elif row["reference"] is not None:
            raise ConstraintError(f"line {number}: a reference pin was timed, but the line names none")
        out.append(f"{indent}{command} {rest}")
        if LEFT_OVER.search(out[-1]):
            raise ConstraintError(f"line {number} cannot stand alone: {line.strip()}")
    if remaining:
        raise ConstraintError(f"{len(remaining)} timed port delays have no line in the file")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the level's constraints for the mode, as signed off")
    parser.add_argument("figures", help="reference arrivals and delays of the same file on the layout")
    parser.add_argument("out", help="constraint file to write")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--layout", required=True, help="stage of the layout, such as 6_eco")
    args = parser.parse_args()

    try:
        header, rows = read_figures(args.figures)
        body = rewrite(Path(args.sdc).read_text().splitlines(), rows)
    except (ConstraintError, OSError) as error:
        sys.exit(f"standalone sdc: {error}")

    level = header.get("level", "?")
    references = {}
    for row in rows:
        if row["reference"]:
            references.setdefault(row["clock"], row)
    width = max([len("Clock")] + [len(clock) for clock in references])
    pin_width = max([len("Reference pin")] + [len(row["reference"]) for row in references.values()])
    head = [
        f"# {level} in mode {args.mode} at the {args.corner} corner ({CORNERS[args.corner]}), "
        f"layout {args.layout} with parasitics {Path(header.get('spef', '?')).name}",
        f"# Written by make handoff from {args.sdc}. Every port delay counts from the",
        "# clock edge at the clock's own port. It holds the arrival at the reference register below, and",
        "# any clock pessimism removed, as the timer counted them on the port group's worst path. Write",
        "# these files again whenever the layout changes.",
        "#",
        f"# {'Clock'.ljust(width)}  {'Reference pin'.ljust(pin_width)}  Early (ns)  Late (ns)",
    ]
    for clock, row in references.items():
        head.append(f"# {clock.ljust(width)}  {row['reference'].ljust(pin_width)}  "
                    f"{row['early']:10.4f}  {row['late']:9.4f}")
    Path(args.out).write_text("\n".join(head + [""] + body) + "\n")


if __name__ == "__main__":
    main()
