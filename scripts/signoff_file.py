#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="A file that a sign-off configuration names, with its [vars] filled in.")
    parser.add_argument("config")
    parser.add_argument("key", help="a key of the [files] table, such as def")
    args = parser.parse_args()
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        path = config["files"][args.key]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"signoff_file: {args.config}: {error}", file=sys.stderr)
        return 2
    names = config.get("vars", {})
    unknown = [name for name in re.findall(r"\$(\w+)", path) if name not in names]
    if unknown:
        print(f"signoff_file: {args.config}: no [vars] entry for {', '.join(unknown)}", file=sys.stderr)
        return 2
    print(re.sub(r"\$(\w+)", lambda match: str(names[match.group(1)]), path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
