#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

DBU = 1000
GDS_LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
              "TopMetal1": (126, 0), "TopMetal2": (134, 0)}


# LEF
def micron(text):
    return int(round(float(text) * DBU))


def strip_width(text, size):
    """The strip's width: a number in um, or 'die' for the whole width."""
    return size[0] if text == "die" else micron(text)


def read_lef(path):
    """The macro's size, its pin shapes and its obstruction shapes per layer, and its text."""
    with open(path) as handle:
        lines = handle.readlines()
    size = None
    pins = {}
    obstructions = {}
    target = None
    layer = None
    obs_span = None
    for number, line in enumerate(lines):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        word = fields[0]
        if word == "SIZE":
            size = (micron(fields[1]), micron(fields[3]))
        elif word == "PORT":
            target = pins
        elif word == "OBS":
            target = obstructions
            obs_span = [number, None]
        elif word == "END" and target is obstructions and len(fields) == 1:
            obs_span[1] = number
            target = None
        elif word == "END" and target is pins and len(fields) == 1:
            target = None
        elif word == "LAYER" and target is not None:
            layer = fields[1]
            target.setdefault(layer, db.Region())
        elif word == "RECT" and target is not None:
            if len(fields) != 5:
                raise ValueError(f"{path}:{number + 1}: RECT with {len(fields) - 1} values")
            x1, y1, x2, y2 = (micron(value) for value in fields[1:5])
            target[layer].insert(db.Box(x1, y1, x2, y2))
        elif word == "POLYGON" and target is not None:
            values = [micron(value) for value in fields[1:]]
            points = [db.Point(values[index], values[index + 1]) for index in range(0, len(values), 2)]
            target[layer].insert(db.Polygon(points))
    if size is None or obs_span is None or obs_span[1] is None:
        raise ValueError(f"{path}: no SIZE or no complete OBS section")
    for region in list(pins.values()) + list(obstructions.values()):
        region.merge()
    return size, pins, obstructions, lines, obs_span


# ROUTING BLOCKAGES
def blockages(args):
    size, pins, obstructions, _, _ = read_lef(args.lef)
    die = db.Region(db.Box(0, 0, strip_width(args.strip, size), size[1]))
    with open(args.output, "w") as output:
        for layer in args.layers:
            free = die - obstructions.get(layer, db.Region()).sized(micron(args.spacing))
            free -= pins.get(layer, db.Region()).sized(micron(args.pin_margin))
            for piece in free.decompose_trapezoids_to_region().each():
                if not piece.is_box():
                    raise ValueError(f"{layer}: a free area is not rectangular")
                bbox = piece.bbox()
                output.write(f"{layer} {bbox.left / DBU:.3f} {bbox.bottom / DBU:.3f} "
                             f"{bbox.right / DBU:.3f} {bbox.top / DBU:.3f}\n")
    return 0


# PLACEMENT BLOCKAGES
# Cells reach their pins through Metal2 and Metal3. Where the routing blockages of those layers
# stand over the rows, cells are kept out, grown by a margin, so that no pin needs access there.
def placement(args):
    size, pins, obstructions, _, _ = read_lef(args.lef)
    die = db.Region(db.Box(0, 0, strip_width(args.strip, size), size[1]))
    rows = db.Region(db.Box(*(micron(value) for value in args.core)))
    kept = db.Region()
    for layer in args.layers:
        free = die - obstructions.get(layer, db.Region()).sized(micron(args.spacing))
        free -= pins.get(layer, db.Region()).sized(micron(args.pin_margin))
        for piece in (free & rows).each():
            kept.insert(piece.bbox().enlarged(micron(args.margin), micron(args.margin)))
    kept = (kept & rows).merged()
    with open(args.output, "w") as output:
        for piece in kept.decompose_trapezoids_to_region().each():
            bbox = piece.bbox()
            output.write(f"{bbox.left / DBU:.3f} {bbox.bottom / DBU:.3f} {bbox.right / DBU:.3f} {bbox.top / DBU:.3f}\n")
    print(f"placement blockages: {kept.area() / DBU ** 2:.1f} um2 of the core")
    return 0


# OBSTRUCTIONS OF THE EARLIER ABSTRACT
# The new abstract takes the earlier one's obstruction section in place of its own. This is only
# sound where the new layout lies inside those obstructions, which the check below shows.
def obstructions(args):
    old_size, _, _, old_lines, old_span = read_lef(args.old)
    new_size, _, _, new_lines, new_span = read_lef(args.new)
    if old_size != new_size:
        raise ValueError(f"{args.old} and {args.new} differ in size")
    lines = new_lines[:new_span[0]] + old_lines[old_span[0]:old_span[1] + 1] + new_lines[new_span[1] + 1:]
    with open(args.output, "w") as output:
        output.writelines(lines)
    return 0


# LAYOUT INSIDE THE STRIP
def check(args):
    size, old_pins, old_obstructions, _, _ = read_lef(args.old)
    strip = db.Region(db.Box(0, 0, strip_width(args.strip, size), size[1]))
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    failed = False
    for layer in args.layers:
        index = layout.find_layer(*GDS_LAYERS[layer])
        if index is None:
            print(f"pin edge: {args.gds} has no {layer}")
            failed = True
            continue
        shapes = db.Region(top.begin_shapes_rec(index)) & strip
        shapes.merge()
        allowed = old_obstructions.get(layer, db.Region()) + old_pins.get(layer, db.Region()).sized(micron(args.pin_margin))
        outside = shapes - allowed
        print(f"{layer}: {shapes.count()} shapes in the strip, {outside.area() / DBU ** 2:.3f} um2 in "
              f"{outside.count()} pieces outside the earlier obstructions and {args.pin_margin} um around the pins")
        for polygon in list(outside.each())[:5]:
            print(f"  {polygon.bbox().to_dtype(1.0 / DBU)}")
        if not outside.is_empty():
            failed = True
    where = "over the whole die" if args.strip == "die" else f"within {args.strip} um of the pin edge"
    print(f"{'FAIL' if failed else 'PASS'} pin edge: the layout {where} "
          f"{'leaves' if failed else 'keeps to'} the earlier abstract's obstructions")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a block's layout along its pin edge inside an earlier abstract's obstructions.")
    commands = parser.add_subparsers(dest="command", required=True)
    block = commands.add_parser("blockages", help="routing blockages in the strip outside an abstract's obstructions")
    block.add_argument("lef")
    block.add_argument("--layers", nargs="+", required=True)
    block.add_argument("--pin-margin", type=float, default=0.5, help="um kept free around each pin shape")
    block.add_argument("--spacing", type=float, default=0.21, help="um that the router keeps from a blockage")
    block.add_argument("--strip", required=True, help="width in um of the strip along the pin edge (x = 0), or die")
    block.add_argument("-o", "--output", required=True)
    strip = commands.add_parser("check", help="the layout's shapes along the pin edge inside the earlier obstructions")
    strip.add_argument("old", help="the earlier abstract")
    strip.add_argument("--gds", required=True, help="the new layout without fill")
    strip.add_argument("--layers", nargs="+", required=True)
    strip.add_argument("--strip", required=True, help="width in um of the strip along the pin edge (x = 0), or die")
    strip.add_argument("--pin-margin", type=float, default=0.0, help="um around each pin that the layout may use")
    place = commands.add_parser("placement", help="placement blockages under the routing blockages of the pin layers")
    place.add_argument("lef")
    place.add_argument("--layers", nargs="+", required=True)
    place.add_argument("--core", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                       help="um, the core's box")
    place.add_argument("--margin", type=float, required=True, help="um by which each blockage grows")
    place.add_argument("--pin-margin", type=float, default=0.5, help="um kept free around each pin shape")
    place.add_argument("--spacing", type=float, default=0.21, help="um that the router keeps from a blockage")
    place.add_argument("--strip", required=True, help="width in um of the strip along the pin edge (x = 0), or die")
    place.add_argument("-o", "--output", required=True)
    replace = commands.add_parser("obstructions", help="a new abstract with the earlier abstract's obstructions")
    replace.add_argument("old", help="the earlier abstract")
    replace.add_argument("new", help="the new abstract")
    replace.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    commands = {"blockages": blockages, "check": check, "placement": placement, "obstructions": obstructions}
    try:
        return commands[args.command](args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"frozen abstract: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
