#!/usr/bin/env python3
"""Cut the strips along each placed partition's outline out of a merged GDS, flat, into one cell.

Each strip reaches a given distance inside and outside one edge of one placement, so the strips
hold everything of both levels where the top's shapes meet the partition's. The shapes of every
layer are flattened and cut at the strips' outer border, where the cut makes shapes that the kit's
rules may mark; the strip list says where that border lies. --layers cuts only the layers that
the rules to be run read, and --box cuts given boxes instead of the strips.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="merged GDS of the top, with each partition's GDS in it")
    parser.add_argument("output", help="GDS of the strips, one flat cell")
    parser.add_argument("--cell", help="name of the partition's cell")
    parser.add_argument("--reach", type=float, help="um inside and outside each edge")
    parser.add_argument("--box", nargs=4, type=float, action="append", default=[], metavar=("X1", "Y1", "X2", "Y2"),
                        help="cut this box in um instead of the strips")
    parser.add_argument("--name", default="outline_strips", help="name of the output's cell")
    parser.add_argument("--strips", required=True, help="text file of the strips, in um")
    parser.add_argument("--layers", nargs="+", metavar="LAYER/DATATYPE",
                        help="cut only these layers (default: every layer)")
    args = parser.parse_args()
    wanted = None
    if args.layers:
        try:
            wanted = {tuple(int(part) for part in pair.split("/")) for pair in args.layers}
        except ValueError:
            sys.exit(f"clip: layers are LAYER/DATATYPE, read {' '.join(args.layers)}")

    if bool(args.box) == bool(args.cell and args.reach):
        sys.exit("clip: give either --cell and --reach, or --box")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    strips = [("-", "box", db.DBox(*box).to_itype(layout.dbu)) for box in args.box]
    placements = []
    if args.cell:
        cell = layout.cell(args.cell)
        if cell is None:
            sys.exit(f"clip: no cell {args.cell} in {args.gds}")
        placements = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
        if not placements:
            sys.exit(f"clip: {top.name} places no {args.cell}")

    reach = int(round((args.reach or 0) / layout.dbu))
    for number, instance in enumerate(placements):
        box = instance.bbox()
        for side, strip in (("west", db.Box(box.left - reach, box.bottom - reach, box.left + reach, box.top + reach)),
                            ("east", db.Box(box.right - reach, box.bottom - reach, box.right + reach, box.top + reach)),
                            ("south", db.Box(box.left - reach, box.bottom - reach, box.right + reach, box.bottom + reach)),
                            ("north", db.Box(box.left - reach, box.top - reach, box.right + reach, box.top + reach))):
            strips.append((number, side, strip))
    ring = db.Region([strip for _, _, strip in strips]).merged()

    output = db.Layout()
    output.dbu = layout.dbu
    target = output.create_cell(args.name)
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if wanted is not None and (info.layer, info.datatype) not in wanted:
            continue
        # Strips overlap at the corners, where a shape is written once for each strip.
        for _, _, strip in strips:
            shapes = db.Region(top.begin_shapes_rec_touching(index, strip)) & db.Region(strip)
            if not shapes.is_empty():
                target.shapes(output.layer(info)).insert(shapes)
                count += shapes.count()

    # Polygons stay within the GDS record length.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.gds2_max_vertex_count = 4000
    output.write(args.output, save)
    with open(args.strips, "w") as listing:
        if args.box:
            listing.write(f"# boxes cut from {top.name}: - box x1 y1 x2 y2 (um)\n")
        else:
            listing.write(f"# strips of {args.reach:g} um about each edge of {len(placements)} placements of "
                          f"{args.cell} in {top.name}: placement side x1 y1 x2 y2 (um)\n")
        for number, side, strip in strips:
            box = strip.to_dtype(layout.dbu)
            listing.write(f"{number} {side} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
    area = ring.area() * layout.dbu ** 2
    print(f"clip: {len(strips)} strips or boxes, {area:.0f} um2, {count} polygons to {args.output}")


if __name__ == "__main__":
    main()
