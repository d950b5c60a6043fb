#!/usr/bin/env python3
import argparse
import sys

# KEYS AND RULES
# Each rule names a summary key and the pending item that may excuse it.
COUNTS = {
    "router_violations": "drc",
    "antenna_violations": "antenna",
    "unconstrained_endpoints": "unconstrained",
    "unmatched_constraints": "unmatched",
    "illegal_macros": "macros",
    "unconnected_supply_pins": "supply",
    "unrouted_nets": "unrouted",
}
SLACKS = ("setup", "hold")


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            words = line.split()
            if not words or words[0] == "die_um":
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            key, value = words
            try:
                figures[key] = float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: '{value}' is no number")
    return figures


def read_pending(path, level):
    items = {}
    with open(path) as pending:
        for line in pending:
            words = line.split(None, 1)
            if not words or line.startswith("#"):
                continue
            parts = words[0].split("/")
            if len(parts) == 3 and parts[0] == level and parts[1] == "flow":
                items[parts[2]] = words[1].strip() if len(words) > 1 else ""
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("summary")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        figures = read_summary(args.summary)
        pending = read_pending(args.pending, args.level)
    except (OSError, ValueError) as error:
        print(f"check_flow: {error}")
        return 1

    failed = []
    used = set()

    def judge(item, bad, text):
        if bad and item in pending:
            used.add(item)
            print(f"PENDING {args.level}/flow/{item}  {text}  ({pending[item]})")
        elif bad:
            failed.append(item)
            print(f"FAIL    {args.level}/flow/{item}  {text}")
        else:
            print(f"PASS    {args.level}/flow/{item}  {text}")

    # COUNTS
    for key, item in COUNTS.items():
        if key not in figures:
            failed.append(item)
            print(f"FAIL    {args.level}/flow/{item}  the summary has no {key}")
            continue
        judge(item, figures[key] != 0, f"{key} {figures[key]:g}")

    # SLACK BY MODE AND CORNER
    corners = [key for key in figures if key.startswith("setup_wns_") and key.count("_") == 4]
    if not corners:
        failed.append("slack")
        print(f"FAIL    {args.level}/flow/slack  the summary has no slack by mode and corner")
    for key in sorted(corners):
        scene = key[len("setup_wns_"):-len("_ns")]
        for kind in SLACKS:
            wns = f"{kind}_wns_{scene}_ns"
            if wns not in figures:
                failed.append(f"{kind}_{scene}")
                print(f"FAIL    {args.level}/flow/{kind}_{scene}  the summary has no {wns}")
                continue
            judge(f"{kind}_{scene}", figures[wns] < 0, f"{wns} {figures[wns]:.3f}")

    # STALE ROWS
    for item in sorted(set(pending) - used):
        failed.append(item)
        print(f"FAIL    {args.level}/flow/{item}  listed in {args.pending} but nothing fails under it")

    print(f"check_flow {args.level}: {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
