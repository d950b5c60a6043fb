#!/usr/bin/env python3
"""Density of each layer in the kit's 800 um windows, counted over the part of each window inside the die's outline.

Every window with any part inside the outline is judged, however small that part.
"""

import argparse
import sys

import klayout.db as db

# LAYERS
# Drawn and fill datatypes of each layer, and the kit's window range.
LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], 0.25, 0.65),
    "Metal1": ([(8, 0), (8, 22)], 0.25, 0.75),
    "Metal2": ([(10, 0), (10, 22)], 0.25, 0.75),
    "Metal3": ([(30, 0), (30, 22)], 0.25, 0.75),
    "Metal4": ([(50, 0), (50, 22)], 0.25, 0.75),
    "Metal5": ([(67, 0), (67, 22)], 0.25, 0.75),
}
PR_BOUNDARY = (189, 0)
WINDOW = 800.0
STEP = 400.0


def windows(box, size, step):
    """Windows of the given size every step from the box's corner, and a last row and column on its far edges."""
    xs = list(range(box.left, max(box.right - size, box.left) + 1, step))
    ys = list(range(box.bottom, max(box.top - size, box.bottom) + 1, step))
    if xs[-1] + size < box.right:
        xs.append(box.right - size)
    if ys[-1] + size < box.top:
        ys.append(box.top - size)
    return [db.Box(x, y, x + size, y + size) for y in ys for x in xs]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="filled GDS of the level")
    parser.add_argument("--report", required=True, help="table of every window")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    boundary = db.Region(top.shapes(layout.layer(*PR_BOUNDARY)))
    if boundary.is_empty():
        sys.exit(f"density windows: no outline on {PR_BOUNDARY[0]}/{PR_BOUNDARY[1]} in {top.name}")
    boundary.merge()
    size = int(round(WINDOW / layout.dbu))
    step = int(round(STEP / layout.dbu))

    faults = 0
    judged = 0
    lines = []
    for name, (pairs, low, high) in LAYERS.items():
        material = db.Region()
        for pair in pairs:
            index = layout.find_layer(*pair)
            if index is not None:
                material += db.Region(top.begin_shapes_rec(index))
        if material.is_empty():
            sys.exit(f"density windows: no shapes of {name} in {top.name}")
        material = (material & boundary).merged()
        for window in windows(boundary.bbox(), size, step):
            inside_area = boundary.area(window)
            share = inside_area / window.area()
            if share == 0:
                continue
            density = material.area(window) / inside_area
            judged += 1
            verdict = "ok" if low <= density <= high else "FAIL"
            faults += verdict == "FAIL"
            lines.append(f"{name:8s} {window.left * layout.dbu:8.1f} {window.bottom * layout.dbu:8.1f} "
                         f"{100 * share:6.1f}% {100 * density:6.2f}% {verdict}")

    with open(options.report, "w") as report:
        report.write("layer    x        y        inside  density verdict\n")
        report.write("\n".join(lines) + "\n")
    worst = {}
    for line in lines:
        words = line.split()
        worst.setdefault(words[0], []).append(float(words[4].rstrip("%")))
    for name, values in worst.items():
        print(f"{name:8s} windows {len(values):3d}, density inside the outline {min(values):.2f} to {max(values):.2f}%")
    if judged == 0:
        sys.exit("density windows: no window judged")
    status = "PASS" if faults == 0 else "FAIL"
    print(f"{status}: density windows of {top.name}, {judged} judged, {faults} outside the kit's range")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
