#!/usr/bin/env python3
"""Print one field of a design file, with list items separated by spaces."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_field.py designs/NAME.json KEY[.KEY]")
    path, key = sys.argv[1:]
    try:
        with open(path) as handle:
            value = json.load(handle)
    except FileNotFoundError:
        return
    for part in key.split("."):
        if not isinstance(value, dict) or value.get(part) is None:
            return
        value = value[part]
    if isinstance(value, list):
        print(" ".join(str(item) for item in value))
    else:
        print(value)


if __name__ == "__main__":
    main()
