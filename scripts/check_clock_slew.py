#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
KINDS = ("port", "input", "output", "sink", "data")
LINES = {
    "level": re.compile(r"^level (\S+)$"),
    "corner": re.compile(r"^corner (\S+)$"),
    "stage": re.compile(r"^stage (\S+)$"),
    "parasitics": re.compile(r"^parasitics (\S+)$"),
    "mode": re.compile(r"^mode (\S+)$"),
    "pin": re.compile(rf"^pin (\S+) ({'|'.join(KINDS)}) (\S+) (\S+) {NUMBER} {NUMBER}$"),
    "unannotated": re.compile(r"^unannotated (\S+) (\S+)$"),
    "clock": re.compile(r"^clock (\S+) pins (\d+)$"),
    "end": re.compile(r"^end (\S+)$"),
    "complete": re.compile(r"^complete$"),
}


class Pin:
    def __init__(self, corner, mode, clock, kind, name, cell, rise, fall):
        self.corner = corner
        self.mode = mode
        self.clock = clock
        self.kind = kind
        self.name = name
        self.cell = cell
        self.rise = rise
        self.fall = fall

    @property
    def slew(self):
        return max(self.rise, self.fall)

    @property
    def edge(self):
        return "rise" if self.rise >= self.fall else "fall"


# PIN LISTS
# Returns the pins of one corner and the faults found while reading it. A fault is anything that
# keeps the list from standing for the whole tree in every mode, on the parasitics it was asked
# to read.
def read_corner(path, level, corner, modes, clocks, spef):
    faults = []
    pins = []
    if not Path(spef).is_file():
        faults.append(f"{corner}: no parasitics at {spef}")
    if not path.is_file():
        return pins, faults + [f"{corner}: no pin list at {path}, the session did not finish"]

    mode = None
    parasitics = None
    counts = {}
    listed = {}
    ended = set()
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{corner}: line {number}"
        kind, match = None, None
        for name, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                kind = name
                break
        if kind is None:
            faults.append(f"{where}: cannot read '{line}'")
            continue
        if complete:
            faults.append(f"{where}: text after the end of the list")
        if kind == "level" and match[1] != level:
            faults.append(f"{where}: level {match[1]}, expected {level}")
        elif kind == "corner" and match[1] != corner:
            faults.append(f"{where}: corner {match[1]}, expected {corner}")
        elif kind == "parasitics":
            parasitics = match[1]
            if os.path.realpath(parasitics) != os.path.realpath(spef):
                faults.append(f"{where}: read on {parasitics}, expected {spef}")
        elif kind == "mode":
            if mode is not None:
                faults.append(f"{where}: mode {match[1]} starts inside mode {mode}")
            mode = match[1]
            if mode not in modes:
                faults.append(f"{where}: mode {mode} is not one of {' '.join(modes)}")
        elif kind in ("pin", "unannotated", "clock") and mode is None:
            faults.append(f"{where}: {kind} line outside a mode")
        elif kind == "pin":
            clock = match[1]
            if clock not in clocks:
                faults.append(f"{where}: clock {clock} is not one of {' '.join(clocks)}")
            rise, fall = float(match[5]), float(match[6])
            pin = Pin(corner, mode, clock, match[2], match[3], match[4], rise, fall)
            if pin.kind != "port" and pin.slew <= 0.0:
                faults.append(f"{where}: {pin.name} has no slew in {mode}")
            pins.append(pin)
            listed[(mode, clock)] = listed.get((mode, clock), 0) + 1
        elif kind == "unannotated":
            faults.append(f"{corner} {mode} {match[1]}: net of {match[2]} has no routed parasitics")
        elif kind == "clock":
            counts[(mode, match[1])] = int(match[2])
        elif kind == "end":
            if match[1] != mode:
                faults.append(f"{where}: end of {match[1]} inside mode {mode}")
            ended.add(mode)
            mode = None
        elif kind == "complete":
            complete = True

    if not complete:
        faults.append(f"{corner}: the list stops before its end")
    if parasitics is None:
        faults.append(f"{corner}: the list does not name its parasitics")
    for mode in modes:
        if mode not in ended:
            faults.append(f"{corner}: mode {mode} was not read")
            continue
        for clock in clocks:
            found = listed.get((mode, clock), 0)
            sinks = sum(1 for pin in pins if pin.mode == mode and pin.clock == clock and pin.kind == "sink")
            if sinks == 0:
                faults.append(f"{corner} {mode} {clock}: no clock pins found")
            if counts.get((mode, clock)) != found:
                faults.append(f"{corner} {mode} {clock}: {found} pins listed under a count of {counts.get((mode, clock))}")
    return pins, faults


# PENDING LIST
# A row "LEVEL/clock-slew REASON" lets pins over the limit stand as a known miss. A fault of the
# reading never does, and a row with nothing over it fails.
def read_pending(path, key):
    reason = None
    if path is None:
        return None
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0] == key:
            reason = words[1].strip() if len(words) > 1 else ""
            if not reason:
                raise SystemExit(f"{path}: {key} gives no reason")
    return reason


# REPORT
def judge(level, limit, corners, modes, clocks, paths, parasitics, pending=None):
    lines = [f"clock slew on {level}, limit {limit:.3f} ns at every corner and mode", ""]
    faults = []
    pins = []
    if len(paths) != len(corners):
        faults.append(f"{len(paths)} pin lists for {len(corners)} corners")
    if len(parasitics) != len(corners):
        faults.append(f"{len(parasitics)} parasitics files for {len(corners)} corners")
    for corner, path, spef in zip(corners, paths, parasitics):
        lines.append(f"parasitics {corner:4} {spef}")
        found, corner_faults = read_corner(Path(path), level, corner, modes, clocks, spef)
        pins += found
        faults += corner_faults

    over = [pin for pin in pins if pin.slew > limit]
    lines.append("")
    lines.append(f"{'corner':6} {'mode':6} {'clock':8} {'pins':>5} {'sinks':>5} {'over':>4} {'worst ns':>8}  worst pin")
    for corner in corners:
        for mode in modes:
            for clock in clocks:
                group = [pin for pin in pins if (pin.corner, pin.mode, pin.clock) == (corner, mode, clock)]
                if not group:
                    lines.append(f"{corner:6} {mode:6} {clock:8} {0:5} {0:5} {0:4} {'-':>8}  not read")
                    continue
                worst = max(group, key=lambda pin: pin.slew)
                sinks = sum(1 for pin in group if pin.kind == "sink")
                count = sum(1 for pin in group if pin.slew > limit)
                lines.append(f"{corner:6} {mode:6} {clock:8} {len(group):5} {sinks:5} {count:4} {worst.slew:8.3f}"
                             f"  {worst.name} ({worst.kind}, {worst.cell}, {worst.edge})")

    lines += ["", f"pins over {limit:.3f} ns: {len(over)}"]
    for pin in sorted(over, key=lambda pin: (pin.corner, pin.mode, pin.clock, -pin.slew)):
        lines.append(f"  {pin.corner} {pin.mode} {pin.clock} {pin.name} {pin.kind} {pin.cell} "
                     f"rise {pin.rise:.3f} fall {pin.fall:.3f}")
    lines += ["", f"faults: {len(faults)}"]
    lines += [f"  {fault}" for fault in faults]

    key = f"{level}/clock-slew"
    reason = read_pending(pending, key)
    if over and reason is not None and not faults:
        verdict, passed = f"PENDING {key} ({reason})", True
    elif not over and reason is not None:
        verdict, passed = f"FAIL {key} is listed in {pending} but no pin is over", False
    else:
        passed = not over and not faults
        verdict = "PASS" if passed else "FAIL"
    lines += ["", f"{verdict}: clock slew {level}, {len(pins)} pins read, "
              f"{len(over)} over {limit:.3f} ns, {len(faults)} faults"]
    return passed, "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Hold every clock tree pin of a level to the clock slew limit.")
    parser.add_argument("level")
    parser.add_argument("--limit", type=float, required=True, help="ns")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--pins", nargs="+", required=True, help="one pin list for each corner, in the order of --corners")
    parser.add_argument("--parasitics", nargs="+", required=True,
                        help="the SPEF that each corner's list must have been read on, in the order of --corners")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--pending", type=Path, help="list of known misses")
    arguments = parser.parse_args()

    passed, text = judge(arguments.level, arguments.limit, arguments.corners, arguments.modes,
                         arguments.clocks, arguments.pins, arguments.parasitics, arguments.pending)
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
