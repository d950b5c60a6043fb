#!/usr/bin/env python3
"""Worst slack of each level without and with its metal fill, and the verdict on the margin.

Reads the overall.txt and annotation.rpt that flow/flat/level_timing.tcl wrote for each level,
mode, corner and variant, and the nominal SPEF of both variants. Fails where a run is missing or
cannot be read, where a driver is left unannotated, where the two variants differ in their nets,
or where any setup or hold slack with fill is negative, or a level's setup slack with fill is under
the least that --least-setup gives it.
"""

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flat"))
import compare_spef  # noqa: E402
import summary as flat_summary  # noqa: E402

VARIANTS = ("nofill", "fill")


def run_figures(folder):
    overall = flat_summary.read_overall(folder / "overall.txt")
    unannotated = flat_summary.read_annotation(folder / "annotation.rpt")
    return overall, unannotated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="the fill cost folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--least-setup", action="append", default=[], metavar="LEVEL=NS",
                        help="setup slack with fill that a level must keep at every run")
    options = parser.parse_args()
    least_setup = {}
    for item in options.least_setup:
        level, _, value = item.partition("=")
        least_setup[level] = float(value)

    lines = ["Worst slack in ns without / with fill (grounded), each level alone under its own SDC", ""]
    lines.append(f"{'level':12s} {'mode':6s} {'corner':6s} {'setup':>17s} {'hold':>17s}")
    faults = []
    try:
        for level in options.levels:
            for mode in options.modes:
                for corner in options.corners:
                    figures = {}
                    annotation = {}
                    for variant in VARIANTS:
                        folder = options.folder / level / variant / f"{mode}_{corner}"
                        figures[variant], annotation[variant] = run_figures(folder)
                    if annotation["nofill"] != annotation["fill"]:
                        faults.append(f"{level} {mode} {corner}: drivers without parasitics "
                                      f"{annotation['nofill']} without fill, {annotation['fill']} with")
                    cells = []
                    for check in ("setup", "hold"):
                        before = figures["nofill"][f"{check}_wns"]
                        after = figures["fill"][f"{check}_wns"]
                        cells.append(f"{before:+8.3f} / {after:+.3f}")
                        if after < 0:
                            faults.append(f"{level} {mode} {corner}: {check} slack with fill {after:+.3f} ns")
                        elif check == "setup" and after < least_setup.get(level, 0.0):
                            faults.append(f"{level} {mode} {corner}: setup slack with fill {after:+.3f} ns, "
                                          f"under {least_setup[level]:+.3f} ns")
                    lines.append(f"{level:12s} {mode:6s} {corner:6s} {cells[0]:>17s} {cells[1]:>17s}")
        lines += ["", "Net capacitance, nominal extraction, without / with fill"]
        for level in options.levels:
            nets = {variant: compare_spef.read(options.folder / level / f"{variant}.spef.nominal")
                    for variant in VARIANTS}
            if set(nets["nofill"]) != set(nets["fill"]):
                faults.append(f"{level}: the two extractions hold different nets")
                continue
            totals = {variant: sum(c for c, r in nets[variant].values()) for variant in VARIANTS}
            rises = [nets["fill"][net][0] / nets["nofill"][net][0] - 1.0
                     for net in nets["nofill"] if nets["nofill"][net][0] > 0]
            quartiles = statistics.quantiles(rises, n=4)
            lines.append(f"{level:12s} {len(nets['nofill'])} nets, {totals['nofill']:.1f} pF / {totals['fill']:.1f} pF "
                         f"({100 * (totals['fill'] / totals['nofill'] - 1):+.1f}%), median net {100 * statistics.median(rises):+.1f}%, "
                         f"upper quartile {100 * quartiles[2]:+.1f}%, largest {100 * max(rises):+.0f}%")
    except (flat_summary.Fault, compare_spef.Fault, OSError, ValueError, KeyError) as fault:
        faults.append(f"cannot read: {fault}")

    lines.append("")
    lines += [f"FAULT {fault}" for fault in faults]
    verdict = "PASS" if not faults else "FAIL"
    lines.append(f"{verdict}: fill timing cost of {', '.join(options.levels)}, {len(faults)} faults")
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
