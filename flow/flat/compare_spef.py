#!/usr/bin/env python3
"""Capacitance and resistance of two SPEF files of one layout, in total and net by net."""

import argparse
import statistics
import sys
from pathlib import Path

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
OHMS = {"OHM": 1.0, "KOHM": 1e3}


class Fault(Exception):
    pass


def read(path):
    """{net: [capacitance in pF, resistance in ohm]} with every name written out."""
    names = {}
    nets = {}
    scale = None
    ohms = None
    net = None
    section = None
    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                ohms = float(words[1]) * OHMS[words[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and net is None and len(words) == 2:
                names[key] = words[1]
            elif key == "*D_NET":
                if scale is None or ohms is None:
                    raise Fault(f"{path}:{number}: a net before *C_UNIT and *R_UNIT")
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * scale, 0.0]
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif net is not None and section == "*RES":
                if len(words) != 4:
                    raise Fault(f"{path}:{number}: cannot read '{line.strip()}'")
                nets[net][1] += float(words[3]) * ohms
    if not nets:
        raise Fault(f"{path}: no *D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--net", action="append", default=[], help="a net to list on its own")
    args = parser.parse_args()
    try:
        first = read(args.first)
        second = read(args.second)
    except (Fault, OSError, ValueError) as fault:
        sys.exit(f"compare spef: {fault}")

    common = sorted(set(first) & set(second))
    print(f"{args.first}: {len(first)} nets, {sum(c for c, r in first.values()):.2f} pF, "
          f"{sum(r for c, r in first.values()) / 1e6:.3f} Mohm")
    print(f"{args.second}: {len(second)} nets, {sum(c for c, r in second.values()):.2f} pF, "
          f"{sum(r for c, r in second.values()) / 1e6:.3f} Mohm")
    print(f"nets in one file only: {len(set(first) ^ set(second))}")
    for index, label in ((0, "capacitance"), (1, "resistance")):
        ratios = [first[net][index] / second[net][index] for net in common if second[net][index] > 0]
        if ratios:
            quartiles = statistics.quantiles(ratios, n=4)
            print(f"{label} ratio first/second over {len(ratios)} nets: median {statistics.median(ratios):.3f}, "
                  f"quartiles {quartiles[0]:.3f} {quartiles[2]:.3f}, min {min(ratios):.3f}, max {max(ratios):.3f}")
    for net in args.net:
        if net not in first or net not in second:
            sys.exit(f"compare spef: {net} is not in both files")
        print(f"{net}: {first[net][0] * 1e3:.2f} / {second[net][0] * 1e3:.2f} fF, "
              f"{first[net][1]:.1f} / {second[net][1]:.1f} ohm")


if __name__ == "__main__":
    main()
