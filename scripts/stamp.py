#!/usr/bin/env python3
"""Rewrite a stage's stamp file only when its inputs or settings change."""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(files, settings):
    total = hashlib.sha256()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        total.update(b"setting\0" + setting.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("files", nargs="*", help="input files of the stage")
    parser.add_argument("--set", dest="settings", action="append", default=[],
                        help="a setting as NAME=VALUE, hashed with the files")
    args = parser.parse_args()

    # Leave the file alone when nothing changed, so that its date does not move.
    stamp = Path(args.stamp)
    value = digest(sorted(set(args.files)), args.settings)
    if stamp.is_file() and stamp.read_text().strip() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value + "\n")


if __name__ == "__main__":
    main()
