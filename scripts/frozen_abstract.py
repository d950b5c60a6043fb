#!/usr/bin/env python3
import argparse
import re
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


# STEPS IN THE OBSTRUCTIONS
# Where an obstruction's edge steps by 0.1 um or less, such as a via pad of the earlier layout
# beside its wire, the router may put a via pad of its own beside the narrower part within its
# spacing of the step, and stand out of the obstruction by the step. The vias into the layer, from
# below and from above, are kept out of a square round each such step, but for 1 um round the pins
# of any layer, where the router needs its vias for pin access.
CUTS = {"Metal1": ("Via1",), "Metal2": ("Via1", "Via2"), "Metal3": ("Via2", "Via3"), "Metal4": ("Via3", "Via4"),
        "Metal5": ("Via4", "TopVia1"), "TopMetal1": ("TopVia1", "TopVia2")}
STEP = micron("0.1")


def step_cut_boxes(obstructions, pins, layers, die, reach):
    lines = []
    near_pins = db.Region()
    for shapes in pins.values():
        near_pins += shapes.sized(micron("1.0"))
    for layer in layers:
        boxes = db.Region()
        for polygon in (obstructions.get(layer, db.Region()) & die).each():
            for edge in polygon.each_edge():
                if edge.length() <= STEP:
                    boxes.insert(edge.bbox().enlarged(reach, reach))
        boxes -= near_pins
        boxes.merge()
        for cut in CUTS[layer]:
            for piece in boxes.decompose_trapezoids_to_region().each():
                bbox = piece.bbox()
                lines.append(f"{cut} {bbox.left / DBU:.3f} {bbox.bottom / DBU:.3f} "
                             f"{bbox.right / DBU:.3f} {bbox.top / DBU:.3f}\n")
    return lines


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


# VIAS BESIDE THE STEPS
# The last round of layout routes again each net that has a via at a step of the obstructions,
# with the vias kept out of the squares round the steps. The squares go to one file as blockages,
# and the nets of the routed DEF with a via inside a square of its cut layer to another.
VIA = re.compile(r"^(Via\d|TopVia\d)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")


def def_vias(path):
    """Each routed via of a DEF as (net, cut layer, x, y) in database units of the DEF."""
    vias = []
    net = None
    in_nets = False
    units = 1000
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            if words[0] == "NETS" and not in_nets:
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if words[0] == "-":
                net = words[1]
                last = None
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", line)
            for token in tokens:
                if token.startswith("("):
                    values = token[1:-1].split()
                    if len(values) < 2:
                        continue
                    x = last[0] if values[0] == "*" and last else values[0]
                    y = last[1] if values[1] == "*" and last else values[1]
                    try:
                        last = (int(x), int(y))
                    except ValueError:
                        last = None
                elif VIA.match(token) and last is not None and net is not None:
                    vias.append((net, VIA.match(token).group(1), last[0] * DBU // units, last[1] * DBU // units))
    return vias


def steps(args):
    size, pins, obstructions, _, _ = read_lef(args.lef)
    die = db.Region(db.Box(0, 0, strip_width(args.strip, size), size[1]))
    lines = step_cut_boxes(obstructions, pins, args.layers, die, micron(args.reach))
    with open(args.output, "w") as output:
        output.writelines(lines)
    squares = {}
    for line in lines:
        cut, *values = line.split()
        squares.setdefault(cut, db.Region()).insert(db.Box(*(micron(value) for value in values)))
    nets = set()
    count = 0
    for net, cut, x, y in def_vias(args.routed):
        count += 1
        if cut in squares and not squares[cut].interacting(db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))).is_empty():
            nets.add(net)
    if count == 0:
        raise ValueError(f"{args.routed}: no routed via found")
    with open(args.nets, "w") as output:
        output.writelines(f"{net}\n" for net in sorted(nets))
    print(f"steps: {len(lines)} via blockages, {len(nets)} nets with a via inside them, of {count} vias")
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
    step = commands.add_parser("steps", help="via blockages round the obstructions' steps, and the nets with vias there")
    step.add_argument("lef")
    step.add_argument("--layers", nargs="+", required=True)
    step.add_argument("--strip", required=True, help="width in um of the strip along the pin edge (x = 0), or die")
    step.add_argument("--reach", type=float, required=True, help="um round each step")
    step.add_argument("--routed", required=True, help="the routed DEF")
    step.add_argument("-o", "--output", required=True, help="the via blockages")
    step.add_argument("--nets", required=True, help="the nets with a via inside them")
    args = parser.parse_args()
    commands = {"steps": steps, "blockages": blockages, "check": check, "placement": placement, "obstructions": obstructions}
    try:
        return commands[args.command](args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"frozen abstract: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
