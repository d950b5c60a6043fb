#!/usr/bin/env python3
"""For each layer, the notch density that the chip's fill must reach in the windows that the unit shares with the notch."""

import argparse
import re
import sys

# The kit's window range per layer, as in check_density_windows.py.
RANGES = {
    "Activ": (0.25, 0.65),
    "Metal1": (0.25, 0.75),
    "Metal2": (0.25, 0.75),
    "Metal3": (0.25, 0.75),
    "Metal4": (0.25, 0.75),
    "Metal5": (0.25, 0.75),
}
ROW = re.compile(r"^(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%\s+([\d.]+)%\s+\w+$")


# The notch is the rectangle between the L's inner corner and its bounding box's far corner.
def notch(path):
    units = None
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        if line.startswith("DIEAREA"):
            points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            break
    else:
        sys.exit(f"notch share: no DIEAREA in {path}")
    if len(points) != 6:
        sys.exit(f"notch share: the die area of {path} has {len(points)} corners, not an L's 6")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    inner = [(x, y) for x, y in points if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    if len(inner) != 1:
        sys.exit(f"notch share: no single inner corner in the die area of {path}")
    x, y = inner[0]
    far_x = xs[-1] if (xs[-1], y) in points else xs[0]
    far_y = ys[-1] if (x, ys[-1]) in points else ys[0]
    return min(x, far_x), min(y, far_y), max(x, far_x), max(y, far_y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="window table of make density-windows")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF, whose die area is the L")
    parser.add_argument("--window", type=float, default=800.0)
    options = parser.parse_args()

    x1, y1, x2, y2 = notch(options.def_file)
    worst = {}
    rows = 0
    for line in open(options.report):
        if line.startswith("layer") or not line.strip():
            continue
        match = ROW.match(line.strip())
        if not match:
            sys.exit(f"notch share: cannot read '{line.strip()}'")
        rows += 1
        layer, x, y, inside, density = match.groups()
        x, y, inside, density = float(x), float(y), float(inside) / 100, float(density) / 100
        if x + options.window <= x1 or x >= x2 or y + options.window <= y1 or y >= y2 or inside >= 1.0:
            continue
        low, high = RANGES[layer]
        share = 1.0 - inside
        least = max(0.0, (low - inside * density) / share)
        most = min(1.0, (high - inside * density) / share)
        edge = "south" if x >= x1 else ("west" if y >= y1 else "corner")
        key = (layer, edge)
        if key not in worst or least > worst[key][0]:
            worst[key] = (least, most, x, y, inside, density)
    if rows == 0:
        sys.exit("notch share: no window in the report")

    print("layer    edge   window x,y (um)    inside  unit   notch least  notch most")
    for layer in RANGES:
        edges = [edge for edge in ("south", "corner", "west") if (layer, edge) in worst]
        if "south" not in edges or len(edges) < 2:
            sys.exit(f"notch share: {layer} has windows on the notch's {' and '.join(edges) or 'no'} edge only")
        for edge in edges:
            least, most, x, y, inside, density = worst[(layer, edge)]
            print(f"{layer:8s} {edge:6s} {x:7.1f} {y:7.1f}    {100 * inside:5.1f}%  {100 * density:5.2f}%"
                  f"  {100 * least:5.1f}%       {100 * most:5.1f}%")


if __name__ == "__main__":
    main()
