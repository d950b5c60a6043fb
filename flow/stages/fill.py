#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import sys
import time

import klayout.db as db

# KIT RULES
# Fill shapes are cut from the free room of each layer by a grid, so that they stay between the
# kit's minimum and maximum widths. Gaps and clearances sit a little above the kit's minimum
# spaces (0.42 um for Activ and Metal, 3.0 um for TopMetal1). Each pattern gives the size and gap
# of its pieces and the clearance to wires. Metal fill keeps 0.6 um from every wire, to hold down
# the coupling to signal nets, but for the densest pattern, which a tile takes only where the
# others fall short of its target.
#
# The top's rails, wells and wires reach up to 0.72 um into a partition's outline to meet its pins
# and rows. Fill therefore keeps 1.5 um inside every outline, 2.0 um on Activ and 4.0 um on
# TopMetal1. A level whose parent lays wires further inside its outline gives a larger margin
# with --edge-margin.
METAL = {
    "patterns": [(1.0, 3.0, 0.6), (1.5, 2.0, 0.6), (2.0, 1.2, 0.6), (3.0, 0.8, 0.6), (5.0, 0.6, 0.6),
                 (5.0, 0.43, 0.43)],
    "width": (1.0, 5.0),
    "edge_margin": 1.5,
    "limits": (0.35, 0.60),
    "window_min": 0.25,
}

FILL_LAYERS = {
    "Activ": {
        "fill": (1, 22),
        "measure": [(1, 0), (1, 20), (1, 22)],
        "wires": [],
        "avoid": {(1, 0): 0.5, (5, 0): 1.2, (6, 0): 1.2, (26, 0): 1.1, (1, 23): 0.0},
        "edges": {(31, 0): 1.1, (32, 0): 1.1, (46, 21): 1.6},
        "device": True,
        "patterns": [(1.0, 3.0, None), (1.5, 2.0, None), (2.0, 1.2, None), (3.0, 0.8, None), (5.0, 0.5, None)],
        "width": (1.0, 5.0),
        "edge_margin": 2.0,
        "limits": (0.35, 0.55),
        "window_min": 0.25,
    },
    "TopMetal1": {
        "fill": (126, 22),
        "measure": [(126, 0), (126, 22)],
        "wires": [],
        "avoid": {(126, 0): 3.1, (126, 2): 3.1, (126, 23): 0.0, (126, 24): 3.1, (26, 0): 5.0},
        "edges": {},
        "patterns": [(5.0, 10.0, None), (5.0, 5.0, None), (7.0, 3.1, None), (10.0, 3.1, None)],
        "width": (5.0, 10.0),
        "edge_margin": 4.0,
        "limits": (0.25, 0.70),
        "window_min": 0.0,
    },
}

for number, name in [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]:
    FILL_LAYERS[name] = dict(METAL, **{
        "fill": (number, 22),
        "measure": [(number, 0), (number, 22)],
        "wires": [(number, 0), (number, 2), (number, 24)],
        "avoid": {(number, 23): 0.0, (26, 0): 1.1, (160, 0): 0.0},
        "edges": {},
    })

# The partition's band routes most of its Metal2, so the densest Metal2 pattern keeps only the
# kit's 0.42 um from wires and between pieces, or the layer stays under the kit's global minimum.
FILL_LAYERS["Metal2"]["patterns"] = METAL["patterns"][:-1] + [(5.0, 0.42, 0.42)]

# TOPMETAL2
# TopMetal2 carries the chip's straps, which cross every partition. The top gets no TopMetal2 fill.
# A partition fills the bands between the straps, which the top places at the same height in every
# partition: rows of pieces no larger than the kit's 10 um either way, 3 um apart, on the 5 nm grid.
TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)
TOPMETAL2_BAR = (5.0, 10.0)
TOPMETAL2_GAP = 3.0
TOPMETAL2_GRID = 0.005
TOPMETAL2_EDGE = 2.0
TOPMETAL2_CLEARANCE = 3.0

BOUNDARY = (189, 4)
PR_BOUNDARY = (189, 0)
TILE = 100.0
BLOCK_HALO = 1.0
GOAL_MARGIN = 0.02
TARGET_STEP = 0.01

layout = None
top = None
die = None
blocks = {}
options = None


def um(value):
    return int(round(value / layout.dbu))


def shapes_near(pair, box, depth=None):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec_touching(index, box)
    if depth is not None:
        iterator.min_depth = depth
        iterator.max_depth = depth
    return db.Region(iterator)


# MACRO LAYERS
# A macro keeps out the fill of every layer that its abstract pins or obstructs, and of Activ.
def macro_layers(paths):
    layers = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    layers[macro] = {"Activ"}
                elif words[:1] == ["LAYER"] and macro is not None:
                    layers[macro].add(words[1])
                elif words[:2] == ["END", macro]:
                    macro = None
    return layers


# FREE ROOM OF ONE LAYER IN ONE TILE
def free_room(name, tile, clearance):
    rule = FILL_LAYERS[name]
    reach = um(max(list(rule["avoid"].values()) + list(rule["edges"].values()) + [BLOCK_HALO]) + 2.0)
    search = tile.enlarged(reach, reach)
    room = db.Region(tile.enlarged(-um(rule["patterns"][-1][1] / 2), -um(rule["patterns"][-1][1] / 2)))
    room &= die.sized(-um(rule["edge_margin"]))
    room -= blocks[name]
    if room.is_empty():
        return room
    keep_out = {**rule["avoid"], **{pair: clearance for pair in rule["wires"]}}
    for pair, distance in keep_out.items():
        obstacle = shapes_near(pair, search)
        if not obstacle.is_empty():
            room -= obstacle.sized(um(distance))
    for pair, distance in rule["edges"].items():
        well = shapes_near(pair, search).merged()
        if not well.is_empty():
            room -= well.sized(um(distance)) - well.sized(-um(distance))
    # No device layer may lie over a cell.
    if rule.get("device"):
        room -= shapes_near(BOUNDARY, search, depth=1).sized(um(0.2))
    return room


def existing_area(name, tile):
    material = db.Region()
    for pair in FILL_LAYERS[name]["measure"]:
        material += shapes_near(pair, tile)
    return (material.merged() & db.Region(tile) & die).area()


# PIECES CUT BY A GRID FROM THE DIE ORIGIN
# The grid's lines are the gap between pieces, so neighbours never come closer than the gap. Lines
# across a strip of room narrower than the piece size are left out, since they would split it into
# pieces below the minimum width. A piece that a clearance bends is replaced by the largest
# rectangles that fit in it a gap apart, because its narrow parts would break that width too.
def pieces(name, room, choice):
    rule = FILL_LAYERS[name]
    size, gap, _ = rule["patterns"][choice]
    narrow = um(rule["width"][0])
    pitch = um(size + gap)
    box = room.bbox()
    columns = db.Region()
    rows = db.Region()
    first_x = math.floor(box.left / pitch) * pitch
    first_y = math.floor(box.bottom / pitch) * pitch
    for x in range(first_x, box.right + pitch, pitch):
        columns.insert(db.Box(x + um(size), box.bottom - pitch, x + pitch, box.top + pitch))
    for y in range(first_y, box.top + pitch, pitch):
        rows.insert(db.Box(box.left - pitch, y + um(size), box.right + pitch, y + pitch))
    half = um(size) // 2 - 1
    wide = room.sized(-half, 0, 2).sized(half, 0, 2)
    tall = room.sized(0, -half, 2).sized(0, half, 2)
    cut = room - (columns & wide) - (rows & tall)
    large = cut.with_bbox_width(um(size) + 1, None) + cut.with_bbox_height(um(size) + 1, None)
    cut = (cut - large) + (large - columns - rows)
    shapes = [polygon.bbox() for polygon in cut.rectangles().each()]
    for polygon in cut.non_rectangles().each():
        shapes += rectangles_in(polygon, narrow, um(gap))
    shapes = [shape for shape in shapes if min(shape.width(), shape.height()) >= narrow]
    if choice == len(rule["patterns"]) - 1:
        shapes += leftovers(room - db.Region(shapes).sized(um(gap)), narrow, um(rule["width"][1]), um(gap))

    # Where a grid line stops short, two pieces can meet corner to corner. Both are dropped.
    placed = db.Region(shapes)
    markers = placed.space_check(um(gap)).polygons(1)
    if not markers.is_empty():
        placed.merged_semantics = False
        shapes = [polygon.bbox() for polygon in placed.not_interacting(markers).each()]
    return [(shape.left, shape.bottom, shape.right, shape.top) for shape in shapes]


def rectangles_in(polygon, narrow, gap):
    found = []
    rest = db.Region(polygon)
    while not rest.is_empty():
        best = None
        for part in rest.each():
            for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
                for slab in part.decompose_trapezoids(mode):
                    candidate = slab.bbox()
                    if min(candidate.width(), candidate.height()) < narrow:
                        continue
                    if best is None or candidate.area() > best.area():
                        best = candidate
        if best is None:
            break
        found.append(best)
        rest -= db.Region(best.enlarged(gap, gap))
    return found


# LEFTOVER ROOM
# The densest pattern also takes bars and squares of the minimum width wherever they fit in what
# the grid left, each part of the room with its own origin. Footprints a half gap larger than the
# shapes keep shapes in neighbouring parts a gap apart. The footprint cell is empty and only
# carries the placements.
scratch = None
footprint = None


def leftovers(room, narrow, wide, gap):
    global scratch, footprint
    if scratch is None:
        scratch = layout.create_cell("FILL_SCRATCH")
        footprint = layout.create_cell("FILL_FOOTPRINT").cell_index()
    half = (gap + 1) // 2
    room = room.sized(half)
    found = []
    for width, height in [(narrow, wide), (wide, narrow), (narrow, 2 * narrow), (2 * narrow, narrow), (narrow, narrow)]:
        scratch.clear_insts()
        remaining = db.Region()
        scratch.fill_region_multi(room, footprint, db.Box(-half, -half, width + half, height + half),
                                  db.Vector(width + 2 * half, 0), db.Vector(0, height + 2 * half),
                                  db.Vector(0, 0), remaining, db.Box())
        for instance in scratch.each_inst():
            for trans in instance.cell_inst.each_trans():
                found.append(db.Box(0, 0, width, height).moved(trans.disp))
        room = remaining
    return found


def area_of(shapes):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in shapes)


def survey(tile):
    result = {}
    tile_area = (db.Region(tile) & die).area()
    for name in options.layers:
        rooms = {}
        areas = []
        for choice, (_, _, clearance) in enumerate(FILL_LAYERS[name]["patterns"]):
            if clearance not in rooms:
                rooms[clearance] = free_room(name, tile, clearance)
            shapes = pieces(name, rooms[clearance], choice) if not rooms[clearance].is_empty() else []
            areas.append(area_of(shapes))
        result[name] = (tile_area, existing_area(name, tile), areas)
    return result


def place(job):
    tile, choices = job
    result = {}
    for name, choice in choices.items():
        clearance = FILL_LAYERS[name]["patterns"][choice][2]
        result[name] = pieces(name, free_room(name, tile, clearance), choice)
    return result


def choose(tile_area, existing, areas, target):
    if existing >= target * tile_area or not any(areas):
        return None
    for choice, added in enumerate(areas):
        if existing + added >= target * tile_area:
            return choice
    return areas.index(max(areas))


def topmetal2_bands(pitch, low, high):
    grid = um(TOPMETAL2_GRID)
    gap = um(TOPMETAL2_GAP)
    size = um(TOPMETAL2_BAR[1])
    height = um(high) - um(low)
    rows = (height + gap) // (um(TOPMETAL2_BAR[0]) + gap)
    while rows > 0 and (height - (rows - 1) * gap) // rows > size:
        rows += 1
    if rows < 1:
        sys.exit(f"fill: a TopMetal2 band of {high - low:.2f} um holds no bar of {TOPMETAL2_BAR[0]:g} um")
    bar = (height - (rows - 1) * gap) // rows // grid * grid
    box = die.bbox()
    inner = die.sized(-um(TOPMETAL2_EDGE))
    shapes = []
    period = 0
    while box.bottom + um(period * pitch + low) < box.top:
        first = -(-(box.bottom + um(period * pitch + low)) // grid) * grid
        for row in range(rows):
            y1 = first + row * (bar + gap)
            for x in range(box.left, box.right, size + gap):
                piece = db.Region(db.Box(x, y1, x + size, y1 + bar)) & inner
                for polygon in piece.each():
                    part = polygon.bbox()
                    if min(part.width(), part.height()) >= um(TOPMETAL2_BAR[0]):
                        shapes.append(part)
        period += 1
    drawn = db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    if not drawn.is_empty():
        keep_out = drawn.sized(gap)
        shapes = [shape for shape in shapes if (db.Region(shape) & keep_out).is_empty()]
    return shapes


# TOPMETAL2 FILL AGAINST THE STRAPS
# The kit's rule on TopMetal2 fill next to drawn TopMetal2 is among the extra rules, which the
# top's sign-off leaves out, so the top's step holds the partitions' fill to it here.
def topmetal2_clearance(layout, top):
    fill = db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2_FILL)))
    drawn = db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    if fill.is_empty() or drawn.is_empty():
        return 0
    touching = fill & drawn
    close = fill.separation_check(drawn, int(round(TOPMETAL2_CLEARANCE / layout.dbu)))
    return touching.count() + close.count()


def main():
    global layout, top, die, blocks, options
    parser = argparse.ArgumentParser(description="Fill a streamed layout to the kit's density rules.")
    parser.add_argument("input", help="GDS of the level, streamed from its DEF")
    parser.add_argument("output", help="GDS with fill")
    parser.add_argument("--macro-lef", action="append", default=[], help="abstracts of the placed macros")
    parser.add_argument("--layers", nargs="+", default=list(FILL_LAYERS), choices=list(FILL_LAYERS))
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--keep-out", nargs=5, action="append", default=[], metavar=("LAYER", "X1", "Y1", "X2", "Y2"),
                        help="a box in um that a layer's fill keeps out of")
    parser.add_argument("--edge-margin", nargs=2, action="append", default=[], metavar=("LAYER", "UM"),
                        help="keep a layer's fill this far inside the outline, in place of its default")
    parser.add_argument("--topmetal2-bands", nargs=3, type=float, metavar=("PITCH", "LOW", "HIGH"),
                        help="fill TopMetal2 from LOW to HIGH um above the outline's bottom in every PITCH um")
    options = parser.parse_args()
    start = time.time()

    for name, margin in options.edge_margin:
        if name not in FILL_LAYERS:
            sys.exit(f"fill: no fill layer {name} for an edge margin")
        FILL_LAYERS[name]["edge_margin"] = float(margin)

    layout = db.Layout()
    layout.read(options.input)
    top = layout.top_cell()

    # OUTLINE AND KEEP-OUTS
    # The die is the DEF's outline in the top cell, an L at the top level.
    die = db.Region(top.shapes(layout.find_layer(*BOUNDARY)))
    if die.count() != 1:
        sys.exit(f"fill: expected one outline on {BOUNDARY} in {top.name}, found {die.count()}")
    # The kit's density deck takes the chip's area from prBoundary, else from the bounding box,
    # which for the L would count the notch.
    if not next(die.each()).is_box():
        top.shapes(layout.layer(*PR_BOUNDARY)).insert(die)

    layers_of = macro_layers(options.macro_lef)
    placed_macros = set()
    blocks = {name: db.Region() for name in FILL_LAYERS}
    for instance in top.each_inst():
        macro = instance.cell.name
        if macro in layers_of:
            placed_macros.add(macro)
            for name in FILL_LAYERS:
                if name in layers_of[macro]:
                    blocks[name].insert(instance.bbox())
    if set(layers_of) - placed_macros:
        sys.exit(f"fill: no instance of {', '.join(sorted(set(layers_of) - placed_macros))} in {top.name}")
    blocks = {name: region.sized(um(BLOCK_HALO)) for name, region in blocks.items()}
    for name, *corners in options.keep_out:
        if name not in blocks:
            sys.exit(f"fill: no fill layer {name} to keep out")
        blocks[name].insert(db.Box(*[um(float(value)) for value in corners]))

    box = die.bbox()
    step = um(TILE)
    tiles = [db.Box(x, y, x + step, y + step)
             for y in range(box.bottom, box.top, step) for x in range(box.left, box.right, step)
             if not (db.Region(db.Box(x, y, x + step, y + step)) & die).is_empty()]

    # SURVEY
    context = multiprocessing.get_context("fork")
    with context.Pool(options.threads) as pool:
        surveys = pool.map(survey, tiles, chunksize=2)

    # TARGET PER LAYER
    # Each tile is raised to the layer's target with the sparsest pattern that reaches it. The target
    # starts above the window minimum and rises until the whole die meets the global minimum with
    # some margin.
    die_area = die.area()
    jobs = [(tile, {}) for tile in tiles]
    report = []
    for name in options.layers:
        low, high = FILL_LAYERS[name]["limits"]
        target = FILL_LAYERS[name]["window_min"] + 0.05
        while True:
            picks = [choose(*result[name], target) for result in surveys]
            total = sum(result[name][1] + (result[name][2][pick] if pick is not None else 0)
                        for result, pick in zip(surveys, picks))
            if total / die_area >= low + GOAL_MARGIN or target >= 1.0:
                break
            target += TARGET_STEP
        for job, pick in zip(jobs, picks):
            if pick is not None:
                job[1][name] = pick
        before = sum(result[name][1] for result in surveys) / die_area
        report.append((name, before, total / die_area, target, low, high))

    # PLACEMENT
    with context.Pool(options.threads) as pool:
        results = pool.map(place, [job for job in jobs if job[1]], chunksize=2)

    count = 0
    for result in results:
        for name, shapes in result.items():
            target_shapes = top.shapes(layout.layer(*FILL_LAYERS[name]["fill"]))
            for x1, y1, x2, y2 in shapes:
                target_shapes.insert(db.Box(x1, y1, x2, y2))
            count += len(shapes)

    if options.topmetal2_bands:
        bars = topmetal2_bands(*options.topmetal2_bands)
        target_shapes = top.shapes(layout.layer(*TOPMETAL2_FILL))
        for bar in bars:
            target_shapes.insert(bar)
        count += len(bars)
    faults = topmetal2_clearance(layout, top)
    if faults:
        sys.exit(f"fill: {faults} places where TopMetal2 fill comes within {TOPMETAL2_CLEARANCE:g} um "
                 f"of drawn TopMetal2 in {top.name}")
    topmetal2_area = db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    topmetal2_area += db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2_FILL)))
    report.append(("TopMetal2", None, (topmetal2_area.merged() & die).area() / die_area, None, 0.25, 0.70))

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(options.output, save)

    # REPORT
    print(f"fill: {top.name}, die {die_area * layout.dbu ** 2 / 1e6:.3f} mm2, {len(tiles)} tiles of {TILE:g} um, "
          f"{count} shapes in {time.time() - start:.0f} s")
    print(f"{'layer':10s} {'before':>8s} {'after':>8s} {'target':>8s} {'limits':>10s}")
    for name, before, after, target, low, high in report:
        if before is None:
            print(f"{name:10s} {'':>8s} {100 * after:7.2f}% {'':>8s} {100 * low:4.0f} to {100 * high:.0f}%")
            continue
        print(f"{name:10s} {100 * before:7.2f}% {100 * after:7.2f}% {100 * target:7.0f}% "
              f"{100 * low:4.0f} to {100 * high:.0f}%")


if __name__ == "__main__":
    main()
