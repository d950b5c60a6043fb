#!/usr/bin/env python3
"""Strict antenna check of the top: the deck copy's substitutions, and the verdict on its report.

deck ORIGINAL COPY   fails unless the copy differs from the kit's deck in exactly the four lines
                     that the check rewrites, each as intended.
report LYRDB         counts the markers of each rule and fails on any, unless the pending list
                     holds a row 'sultana_hts/antenna-strict REASON'. A report that cannot be read,
                     or that lacks the deck's last rules, fails.
"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

KEY = "sultana_hts/antenna-strict"
# The deck writes these rules last, so a report without them is from a run that did not finish.
LAST_RULES = ("Ant.b_TopMetal2", "Ant.f_TopVia2", "Ant.i")

# Each rewritten line of the kit's deck, as a part of the original and the part that replaces it.
SUBSTITUTIONS = [
    ("script_dir = File.expand_path(File.dirname(__FILE__))", "script_dir = '"),
    ("{ var => eval(layer.to_s) },", '{ "d" => diode, var => eval(layer.to_s) },'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
]


def check_deck(original, copy):
    old = Path(original).read_text().splitlines()
    new = Path(copy).read_text().splitlines()
    if len(old) != len(new):
        return [f"the copy has {len(new)} lines, the deck {len(old)}"], 0
    changed = [(a, b) for a, b in zip(old, new) if a != b]
    faults = []
    for before, after in SUBSTITUTIONS:
        hits = [(a, b) for a, b in changed if before in a and after in b]
        if len(hits) != 1:
            faults.append(f"'{before}' was rewritten {len(hits)} times, not once")
    if len(changed) != len(SUBSTITUTIONS):
        faults.append(f"{len(changed)} lines differ, not {len(SUBSTITUTIONS)}")
    return faults, len(changed)


def read_pending(path):
    if path is None or not Path(path).is_file():
        return None
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0] == KEY:
            if len(words) < 2 or not words[1].strip():
                raise SystemExit(f"{path}: {KEY} gives no reason")
            return words[1].strip()
    return None


def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = [element.findtext("name") for element in root.iter("category") if element.findtext("name")]
    missing = [name for name in LAST_RULES if name not in categories]
    if missing:
        raise ValueError(f"{path}: no rule {', '.join(missing)}, so the deck did not finish")
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    markers = Counter()
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            raise ValueError(f"{path}: a marker without a rule")
        markers[category] += 1
    return categories, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    deck = sub.add_parser("deck")
    deck.add_argument("original")
    deck.add_argument("copy")
    report = sub.add_parser("report")
    report.add_argument("lyrdb")
    report.add_argument("--pending")
    report.add_argument("--summary")
    options = parser.parse_args()

    if options.command == "deck":
        faults, changed = check_deck(options.original, options.copy)
        for fault in faults:
            print(f"FAULT {fault}")
        print(("PASS" if not faults else "FAIL") + f": strict antenna deck, {changed} lines rewritten")
        return 0 if not faults else 1

    try:
        categories, markers = read_report(options.lyrdb)
    except (OSError, ValueError, ElementTree.ParseError) as fault:
        print(f"FAIL: strict antenna check cannot read its report: {fault}")
        return 1
    lines = [f"strict antenna check of sultana_hts: {len(categories)} rules, {sum(markers.values())} markers"]
    lines += [f"  {name:24s} {count}" for name, count in sorted(markers.items())]
    reason = read_pending(options.pending)
    if markers and reason is not None:
        verdict, passed = f"PENDING {KEY} ({reason})", True
    elif not markers and reason is not None:
        verdict, passed = f"FAIL {KEY} is listed in {options.pending} but no marker is left", False
    else:
        passed = not markers
        verdict = "PASS" if passed else "FAIL"
    lines.append(f"{verdict}: strict antenna check of sultana_hts, {sum(markers.values())} markers")
    text = "\n".join(lines) + "\n"
    if options.summary:
        Path(options.summary).write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
