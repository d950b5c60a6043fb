#!/usr/bin/env python3
"""Write an eqcheck job that proves a netlist against a reference written by gatesyn ref."""

import argparse


def quoted(value):
    return "'" + value.replace("'", "''") + "'"


def listed(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held in both")
    parser.add_argument("--hints", required=True, help="the synthesis stages folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True, help="seconds before the check gives up")
    parser.add_argument("--out", default="out")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = [
        "input_paths:",
        f"  - [{quoted(args.reference)}, {quoted(args.boxes)}]",
        f"  - [{quoted(args.netlist)}, {quoted(args.boxes)}]",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]

    # Two unrelated clocks leave glitches and crossings to the timing and crossing checks.
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    if args.constant:
        pairs = [constant.split("=", 1) for constant in args.constant]
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")

    lines += [
        f"hints: [{quoted(args.hints)}]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: {quoted(args.out + '/report.json')}",
        f"log_file: {quoted(args.out + '/eqcheck.log')}",
        f"trace_vcd: {quoted(args.out + '/difference.vcd')}",
    ]
    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
