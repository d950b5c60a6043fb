#!/usr/bin/env python3
"""Copy a netlist or reference for the equivalence check, with scan-only ports taken out."""

import argparse
import re
import sys
from pathlib import Path


def top_module_span(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        sys.exit(f"prepare: no module {top}")
    end = text.find("endmodule", match.end())
    return match.start(), end


def remove_port(text, top, port):
    start, end = top_module_span(text, top)
    module = text[start:end]
    header_end = module.index(");")
    header = module[:header_end]
    opening = header.index("(")
    names = [name.strip() for name in header[opening + 1:].split(",")]
    if port not in names:
        sys.exit(f"prepare: {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    header = header[:opening + 1] + kept

    body = module[header_end:]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                             re.MULTILINE)
    if not declaration.search(body):
        sys.exit(f"prepare: no output declaration of {port} in {top}")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.MULTILINE)
    if wire.search(body):
        body = declaration.sub("", body, count=1)
    else:
        body = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2).replace('wire', '', 1)}{port};", body, count=1)
    return text[:start] + header + body + text[end:]


def pin_width(boxes, cell, pin):
    match = re.search(r"\bmodule\s+" + re.escape(cell) + r"\b(.*?)\bendmodule", boxes, re.S)
    if not match:
        sys.exit(f"prepare: the boxes file has no module {cell}")
    declaration = re.search(r"\binput\s*(?:\[(\d+):(\d+)\])?\s*" + re.escape(pin) + r"\s*;", match.group(1))
    if not declaration:
        sys.exit(f"prepare: box {cell} has no input {pin}")
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def closing_paren(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    sys.exit("prepare: unbalanced parentheses")


def tie_pin(text, cell, pin, width):
    instance = re.compile(r"(?m)^\s*" + re.escape(cell) + r"\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    pieces = []
    position = 0
    count = 0
    for match in instance.finditer(text):
        opening = match.end() - 1
        closing = closing_paren(text, opening)
        found = connection.search(text, opening, closing)
        if not found:
            sys.exit(f"prepare: instance {match.group(1).strip()} of {cell} has no pin {pin}")
        value_start = found.end()
        value_end = closing_paren(text, found.end() - 1)
        pieces.append(text[position:value_start])
        pieces.append(f"{width}'b0")
        position = value_end
        count += 1
    if count == 0:
        sys.exit(f"prepare: no instance of {cell}")
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("destination")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], help="an output of the top that is left out")
    parser.add_argument("--tie-pin", action="append", default=[], help="CELL.PIN, an input of a box tied to 0")
    parser.add_argument("--boxes", help="the reference's file of box ports, for pin widths")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    for port in args.remove_port:
        text = remove_port(text, args.top, port)
    for name in args.tie_pin:
        cell, pin = name.split(".", 1)
        if not args.boxes:
            sys.exit("prepare: --tie-pin needs --boxes")
        width = pin_width(Path(args.boxes).read_text(), cell, pin)
        text, count = tie_pin(text, cell, pin, width)
        print(f"prepare: {pin} of {count} instances of {cell} tied to 0 in {args.destination}")
    Path(args.destination).write_text(text)


if __name__ == "__main__":
    main()
