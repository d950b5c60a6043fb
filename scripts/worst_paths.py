#!/usr/bin/env python3
import argparse
import sys


# SIGN-OFF ENDPOINTS
def endpoint_slacks(path, side):
    """The worst slack and its startpoint at each endpoint of a sign-off run's sta.tsv."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}:{number}: slack line with {len(fields)} fields")
            slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, startpoint)
    if not slacks:
        raise ValueError(f"{path}: no {side} slack lines")
    return slacks


def ranked(slacks):
    return sorted(slacks, key=lambda endpoint: slacks[endpoint][0])


def short(name):
    return name.replace("$_DFF_P_", "").replace("$_DFF_PN0_", "").replace("$_DFF_PN1_", "")


# TABLE
def main():
    parser = argparse.ArgumentParser(description="The worst endpoints of two sign-off runs side by side.")
    parser.add_argument("old", help="sta.tsv of the earlier run")
    parser.add_argument("new", help="sta.tsv of the later run")
    parser.add_argument("--names", nargs=2, default=("old", "new"))
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--side", choices=("max", "min"), default="max")
    args = parser.parse_args()
    try:
        old = endpoint_slacks(args.old, args.side)
        new = endpoint_slacks(args.new, args.side)
    except (OSError, ValueError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 2
    if min(len(old), len(new)) < args.count:
        print(f"worst_paths: fewer than {args.count} endpoints in a run", file=sys.stderr)
        return 2
    old_rank = {endpoint: index + 1 for index, endpoint in enumerate(ranked(old))}
    new_rank = {endpoint: index + 1 for index, endpoint in enumerate(ranked(new))}
    print(f"{'rank':>4} {args.names[0] + ' endpoint (startpoint)':<70} {'slack':>7} | "
          f"{'rank':>4} {args.names[1] + ' endpoint (startpoint)':<70} {'slack':>7} {args.names[0] + ' there':>9}")
    for index in range(args.count):
        left = ranked(old)[index]
        right = ranked(new)[index]
        left_text = f"{short(left)} ({short(old[left][1])})"
        right_text = f"{short(right)} ({short(new[right][1])})"
        there = f"{old[right][0]:+.3f}" if right in old else "-"
        print(f"{index + 1:>4} {left_text:<70} {old[left][0]:+7.3f} | "
              f"{index + 1:>4} {right_text:<70} {new[right][0]:+7.3f} {there:>9}")
    moved = [endpoint for endpoint in ranked(old)[:args.count] if endpoint in new]
    print(f"{args.names[0]}'s {args.count} worst endpoints in {args.names[1]}: "
          + ", ".join(f"{short(endpoint)} {new[endpoint][0]:+.3f} (rank {new_rank[endpoint]})" for endpoint in moved[:5])
          + (" ..." if len(moved) > 5 else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
