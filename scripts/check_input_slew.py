#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
STATES = ("switching", "case", "tied")
LINES = {
    "level": re.compile(r"^level (\S+)$"),
    "corner": re.compile(r"^corner (\S+)$"),
    "stage": re.compile(r"^stage (\S+)$"),
    "parasitics": re.compile(r"^parasitics (\S+)$"),
    "mode": re.compile(r"^mode (\S+)$"),
    "input": re.compile(rf"^input (\S+) (\S+) {NUMBER} {NUMBER} (\S+) (\S+) {NUMBER} ({'|'.join(STATES)})$"),
    "output": re.compile(rf"^output (\S+) (\S+) {NUMBER} {NUMBER} {NUMBER} (\d+)$"),
    "floating": re.compile(r"^floating (\S+) (\S+)$"),
    "unannotated": re.compile(r"^unannotated (\S+) (\S+) (\S+)$"),
    "placement": re.compile(r"^placement (\S+) inputs (\d+) outputs (\d+)$"),
    "end": re.compile(r"^end (\S+)$"),
    "complete": re.compile(r"^complete$"),
}
SHOWN = 10


class Input:
    def __init__(self, corner, mode, placement, pin, rise, fall, cell, driver, distance, state):
        self.corner = corner
        self.mode = mode
        self.placement = placement
        self.pin = pin
        self.rise = rise
        self.fall = fall
        self.cell = cell
        self.driver = driver
        self.distance = distance
        self.state = state

    @property
    def name(self):
        return f"{self.placement}/{self.pin}"

    @property
    def slew(self):
        return max(self.rise, self.fall)

    @property
    def edge(self):
        return "rise" if self.rise >= self.fall else "fall"


class Output:
    def __init__(self, corner, mode, placement, pin, load, pins, wire, fanout):
        self.corner = corner
        self.mode = mode
        self.placement = placement
        self.pin = pin
        self.load = load
        self.pins = pins
        self.wire = wire
        self.fanout = fanout

    @property
    def name(self):
        return f"{self.placement}/{self.pin}"


# PIN LISTS
# Returns the pins of one corner and the faults found while reading it. A fault is anything that
# keeps the list from standing for every partition pin in every mode, on the parasitics it was
# asked to read.
def read_corner(path, level, corner, modes, placements, spef):
    faults = []
    inputs = []
    outputs = []
    if not Path(spef).is_file():
        faults.append(f"{corner}: no parasitics at {spef}")
    if not path.is_file():
        return inputs, outputs, faults + [f"{corner}: no pin list at {path}, the session did not finish"]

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
        if kind in ("input", "output", "floating", "unannotated", "placement"):
            if mode is None:
                faults.append(f"{where}: {kind} line outside a mode")
                continue
            if match[1] not in placements:
                faults.append(f"{where}: {match[1]} is not one of the placements {' '.join(placements)}")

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
        elif kind == "input":
            pin = Input(corner, mode, match[1], match[2], float(match[3]), float(match[4]), match[5], match[6],
                        float(match[7]), match[8])
            if pin.state != "tied" and pin.slew <= 0.0:
                faults.append(f"{where}: {pin.name} has no slew in {mode}")
            inputs.append(pin)
            listed.setdefault((mode, pin.placement), [0, 0])[0] += 1
        elif kind == "output":
            pin = Output(corner, mode, match[1], match[2], float(match[3]), float(match[4]), float(match[5]),
                         int(match[6]))
            outputs.append(pin)
            listed.setdefault((mode, pin.placement), [0, 0])[1] += 1
        elif kind == "floating":
            faults.append(f"{corner} {mode} {match[1]}/{match[2]}: input has no driver")
            listed.setdefault((mode, match[1]), [0, 0])[0] += 1
        elif kind == "unannotated":
            faults.append(f"{corner} {mode} {match[1]}/{match[2]}: net of {match[3]} has no routed parasitics")
        elif kind == "placement":
            counts[(mode, match[1])] = (int(match[2]), int(match[3]))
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
        for placement in placements:
            found = tuple(listed.get((mode, placement), (0, 0)))
            if found[0] == 0 or found[1] == 0:
                faults.append(f"{corner} {mode} {placement}: {found[0]} input and {found[1]} output pins found")
            if counts.get((mode, placement)) != found:
                faults.append(f"{corner} {mode} {placement}: {found[0]} inputs and {found[1]} outputs listed "
                              f"under a count of {counts.get((mode, placement))}")
    return inputs, outputs, faults


# Every corner and mode must list the same pins, so that none is judged on fewer.
def compare_pins(inputs, outputs, corners, modes):
    faults = []
    sets = {}
    for corner in corners:
        for mode in modes:
            names = {("input", pin.name) for pin in inputs if (pin.corner, pin.mode) == (corner, mode)}
            names |= {("output", pin.name) for pin in outputs if (pin.corner, pin.mode) == (corner, mode)}
            if names:
                sets[(corner, mode)] = names
    if not sets:
        return ["no partition pin was read"]
    first, reference = next(iter(sets.items()))
    for key, names in sets.items():
        if names != reference:
            missing = sorted(name for kind, name in reference - names)
            extra = sorted(name for kind, name in names - reference)
            faults.append(f"{' '.join(key)}: {len(names)} pins where {' '.join(first)} has {len(reference)}"
                          f" (missing {' '.join(missing[:5]) or 'none'}, added {' '.join(extra[:5]) or 'none'})")
    return faults


# PENDING LIST
# A row "LEVEL/partition-input-slew REASON" lets pins over a limit stand as a known miss. A fault of
# the reading never does, and a row with nothing over it fails.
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
def worst_of_each(pins, value):
    worst = {}
    for pin in pins:
        if pin.name not in worst or value(pin) > value(worst[pin.name]):
            worst[pin.name] = pin
    return sorted(worst.values(), key=lambda pin: (-value(pin), pin.name))


def input_row(pin):
    return (f"  {pin.name:30} {pin.corner:4} {pin.mode:5} {pin.rise:6.3f} {pin.fall:6.3f}  {pin.cell:18} "
            f"{pin.driver:32} {pin.distance:8.1f}{'  ' + pin.state if pin.state != 'switching' else ''}")


def output_row(pin):
    return (f"  {pin.name:30} {pin.corner:4} {pin.mode:5} {pin.load:8.4f} {pin.pins:8.4f} {pin.wire:8.4f} "
            f"{pin.fanout:6}")


INPUT_HEADER = (f"  {'pin':30} {'corner':4} {'mode':5} {'rise':>6} {'fall':>6}  {'driver cell':18} "
                f"{'driver pin':32} {'um':>8}")
OUTPUT_HEADER = f"  {'pin':30} {'corner':4} {'mode':5} {'load pF':>8} {'pins':>8} {'wire':>8} {'fanout':>6}"


def judge(level, limit, load_limit, corners, modes, placements, paths, parasitics, pending=None):
    lines = [f"partition input slew on {level}: slew at most {limit:.3f} ns at every partition input "
             f"but the clocks, load at most {load_limit:.3f} pF at every partition output", ""]
    faults = []
    inputs = []
    outputs = []
    if len(paths) != len(corners):
        faults.append(f"{len(paths)} pin lists for {len(corners)} corners")
    if len(parasitics) != len(corners):
        faults.append(f"{len(parasitics)} parasitics files for {len(corners)} corners")
    for corner, path, spef in zip(corners, paths, parasitics):
        lines.append(f"parasitics {corner:4} {spef}")
        found_inputs, found_outputs, corner_faults = read_corner(Path(path), level, corner, modes, placements, spef)
        inputs += found_inputs
        outputs += found_outputs
        faults += corner_faults
    faults += compare_pins(inputs, outputs, corners, modes)

    slow_inputs = [pin for pin in inputs if pin.slew > limit]
    heavy_outputs = [pin for pin in outputs if pin.load > load_limit]
    lines.append("")
    lines.append(f"{'corner':6} {'mode':6} {'inputs':>6} {'over':>4} {'worst ns':>8}  {'worst input':48} "
                 f"{'outputs':>7} {'over':>4} {'worst pF':>8}  worst output")
    for corner in corners:
        for mode in modes:
            group = [pin for pin in inputs if (pin.corner, pin.mode) == (corner, mode)]
            loads = [pin for pin in outputs if (pin.corner, pin.mode) == (corner, mode)]
            if not group or not loads:
                lines.append(f"{corner:6} {mode:6} {len(group):6} {0:4} {'-':>8}  {'not read':48} {len(loads):7}")
                continue
            worst = max(group, key=lambda pin: pin.slew)
            heaviest = max(loads, key=lambda pin: pin.load)
            described = f"{worst.name} ({worst.cell}, {worst.distance:.0f} um, {worst.edge})"
            lines.append(f"{corner:6} {mode:6} {len(group):6} {sum(pin.slew > limit for pin in group):4} "
                         f"{worst.slew:8.3f}  {described:48} {len(loads):7} "
                         f"{sum(pin.load > load_limit for pin in loads):4} {heaviest.load:8.4f}  {heaviest.name}")

    for corner in corners:
        group = worst_of_each([pin for pin in inputs if pin.corner == corner], lambda pin: pin.slew)
        if group:
            lines += ["", f"worst input slews at {corner}, ns, each pin at its worst mode", INPUT_HEADER]
            lines += [input_row(pin) for pin in group[:SHOWN]]
    for corner in corners:
        group = worst_of_each([pin for pin in outputs if pin.corner == corner], lambda pin: pin.load)
        if group:
            lines += ["", f"largest output loads at {corner}, each pin at its worst mode", OUTPUT_HEADER]
            lines += [output_row(pin) for pin in group[:SHOWN]]
    held = worst_of_each([pin for pin in inputs if pin.state != "switching"], lambda pin: pin.slew)
    if held:
        lines += ["", "inputs held constant in a mode, read with case analysis removed (case) or tied (tied)",
                  INPUT_HEADER]
        lines += [input_row(pin) for pin in held]

    summary = lines[:]
    slow_names = worst_of_each(slow_inputs, lambda pin: pin.slew)
    heavy_names = worst_of_each(heavy_outputs, lambda pin: pin.load)
    lines += ["", f"inputs over {limit:.3f} ns: {len(slow_names)}, each at its worst corner and mode"]
    if slow_names:
        lines += [INPUT_HEADER] + [input_row(pin) for pin in slow_names]
    lines += ["", f"outputs over {load_limit:.3f} pF: {len(heavy_names)}, each at its worst corner and mode"]
    if heavy_names:
        lines += [OUTPUT_HEADER] + [output_row(pin) for pin in heavy_names]
    summary += ["", f"inputs over {limit:.3f} ns: {len(slow_names)}, outputs over {load_limit:.3f} pF: "
                f"{len(heavy_names)}, listed in full in the report"]

    ending = ["", f"faults: {len(faults)}"] + [f"  {fault}" for fault in faults]
    key = f"{level}/partition-input-slew"
    reason = read_pending(pending, key)
    over = slow_inputs or heavy_outputs
    if over and reason is not None and not faults:
        verdict, passed = f"PENDING {key} ({reason})", True
    elif not over and reason is not None:
        verdict, passed = f"FAIL {key} is listed in {pending} but no pin is over", False
    else:
        passed = not over and not faults
        verdict = "PASS" if passed else "FAIL"
    ending += ["", f"{verdict}: partition input slew {level}, {len(inputs)} input and {len(outputs)} output pins "
               f"read, {len(slow_names)} inputs over {limit:.3f} ns, {len(heavy_names)} outputs over "
               f"{load_limit:.3f} pF, {len(faults)} faults"]
    return passed, "\n".join(lines + ending) + "\n", "\n".join(summary + ending) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Hold every partition input pin of the top to the partition's input slew budget, "
                    "and every partition output pin to its load budget.")
    parser.add_argument("level")
    parser.add_argument("--limit", type=float, required=True, help="slew, ns")
    parser.add_argument("--load-limit", type=float, required=True, help="load, pF")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--placements", nargs="+", required=True, help="every instance of the partition")
    parser.add_argument("--pins", nargs="+", required=True, help="one pin list for each corner, in the order of --corners")
    parser.add_argument("--parasitics", nargs="+", required=True,
                        help="the SPEF that each corner's list must have been read on, in the order of --corners")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--pending", type=Path, help="list of known misses")
    arguments = parser.parse_args()

    passed, text, summary = judge(arguments.level, arguments.limit, arguments.load_limit, arguments.corners,
                                  arguments.modes, arguments.placements, arguments.pins, arguments.parasitics,
                                  arguments.pending)
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
        print(summary, end="")
    else:
        print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
