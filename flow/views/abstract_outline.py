#!/usr/bin/env python3
"""Give a block's abstract the rectilinear outline of its die."""

import argparse
import re
import sys
from pathlib import Path


def read_outline(path):
    points = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"abstract outline: unreadable line in {path}: {line!r}")
        points.append((float(fields[0]), float(fields[1])))
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    if len(points) < 4:
        sys.exit(f"abstract outline: {path} holds {len(points)} corners")
    return points


def slabs(points):
    """The outline as rectangles, one band between each pair of corner heights."""
    edges = [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    heights = sorted({y for _, y in points})
    pieces = []
    for bottom, top in zip(heights, heights[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in verticals if low < middle < high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            pieces.append((left, bottom, right, top))
    return pieces


def clip(rect, pieces):
    for left, bottom, right, top in pieces:
        clipped = (max(rect[0], left), max(rect[1], bottom), min(rect[2], right), min(rect[3], top))
        if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
            yield clipped


def inside(rect, pieces):
    area = (rect[2] - rect[0]) * (rect[3] - rect[1])
    covered = sum((c[2] - c[0]) * (c[3] - c[1]) for c in clip(rect, pieces))
    return covered >= area - 1e-6


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")


def rect_line(rect):
    return f"     RECT  {' '.join(number(value) for value in rect)} ;"


def obstructions(layers, pieces):
    """The OBS section: the outline on OVERLAP, then each layer's shapes clipped to the outline."""
    lines = ["  OBS", "    LAYER OVERLAP ;"] + [rect_line(piece) for piece in pieces]
    for layer, rects in layers:
        clipped = [part for rect in rects for part in clip(rect, pieces)]
        if clipped:
            lines.append(f"    LAYER {layer} ;")
            lines.extend(rect_line(rect) for rect in clipped)
    lines.append("  END")
    return lines


def reshape(lines, pieces, macro):
    """Clip the obstructions to the outline, add the outline on OVERLAP, and refuse a pin outside it."""
    result = []
    section = None
    layers = []
    written = False
    for line in lines:
        stripped = line.strip()
        match = RECT.match(line)
        if section == "obs":
            if stripped == "END":
                result.extend(obstructions(layers, pieces))
                written = True
                section = None
            elif LAYER.match(line):
                layers.append((LAYER.match(line).group(1), []))
            elif match and layers:
                layers[-1][1].append(tuple(float(value) for value in match.groups()))
            elif stripped:
                sys.exit(f"abstract outline: unexpected obstruction line: {stripped}")
            continue
        if stripped == "OBS":
            section = "obs"
            continue
        if stripped.startswith("PIN "):
            section = "pin " + stripped.split()[1]
        elif stripped == f"END {macro}":
            if not written:
                result.extend(obstructions([], pieces))
            section = None
        elif match and section:
            rect = tuple(float(value) for value in match.groups())
            if not inside(rect, pieces):
                sys.exit(f"abstract outline: {section} has a shape outside the die: {stripped}")
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF abstract as the router wrote it")
    parser.add_argument("outline", help="die corners in microns, one 'x y' a line")
    parser.add_argument("output", help="LEF to write")
    args = parser.parse_args()

    text = Path(args.abstract).read_text()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit(f"abstract outline: {args.abstract} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"abstract outline: {args.abstract} has no SIZE")

    points = read_outline(args.outline)
    pieces = slabs(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if min(xs) != 0 or min(ys) != 0 or abs(max(xs) - float(size.group(1))) > 1e-3 \
            or abs(max(ys) - float(size.group(2))) > 1e-3:
        sys.exit(f"abstract outline: the die's box {max(xs)} by {max(ys)} differs from the abstract's SIZE")

    # A rectangular die needs nothing beyond SIZE, so its abstract passes unchanged.
    if len(points) == 4:
        Path(args.output).write_text(text)
        return
    Path(args.output).write_text("\n".join(reshape(text.splitlines(), pieces, macros[0])) + "\n")


if __name__ == "__main__":
    main()
