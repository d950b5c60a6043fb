#!/usr/bin/env python3
"""Copy a level's DEF with the metal fill of its filled GDS added to VSS as special wires.

Every fill piece in the GDS's top cell, on the kit's fill datatype of Metal1 to TopMetal1, becomes
a rectangle of VSS, so that extraction counts it as grounded. Grounded fill bounds the cost of
floating fill from above. TopMetal2 fill is left out, since the sign-off's extraction stops at
TopMetal1, the top routing layer.
"""

import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22
LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}


def fill_rects(gds):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    scale = layout.dbu * 1000.0
    rects = []
    counts = {}
    for number, name in LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            continue
        for polygon in db.Region(top.shapes(index)).each():
            for part in polygon.decompose_trapezoids():
                box = part.bbox()
                # DEF coordinates in the DEF's units (1000 per um), whole and even-sided, which the
                # database takes for a special wire's rectangle.
                x1, y1 = round(box.left * scale), round(box.bottom * scale)
                x2, y2 = round(box.right * scale), round(box.top * scale)
                x2 -= (x2 - x1) % 2
                y2 -= (y2 - y1) % 2
                if x2 > x1 and y2 > y1:
                    rects.append(f"      + RECT {name} ( {x1} {y1} ) ( {x2} {y2} )\n")
                    counts[name] = counts.get(name, 0) + 1
    return rects, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the level's filled GDS")
    parser.add_argument("def_in", help="the level's DEF")
    parser.add_argument("def_out", help="copy with the fill in VSS")
    options = parser.parse_args()

    rects, counts = fill_rects(options.gds)
    if not rects:
        sys.exit(f"def_fill: no fill on datatype {FILL_DATATYPE} in {options.gds}")
    units = None
    state = "before"
    with open(options.def_in) as source, open(options.def_out, "w") as target:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if state == "before" and words[:1] == ["SPECIALNETS"]:
                state = "specialnets"
            elif state == "specialnets" and words[:2] == ["-", "VSS"]:
                state = "vss"
            if state == "vss" and line.rstrip().endswith(";"):
                target.write(line.rstrip()[:-1].rstrip() + "\n")
                target.writelines(rects)
                target.write("    ;\n")
                state = "done"
                continue
            target.write(line)
    if units != 1000:
        sys.exit(f"def_fill: {options.def_in} has {units} DEF units per micron, not 1000")
    if state != "done":
        sys.exit(f"def_fill: no VSS special net in {options.def_in}")
    print(f"def_fill: {len(rects)} fill rectangles into VSS of {options.def_out}: "
          + ", ".join(f"{name} {count}" for name, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
