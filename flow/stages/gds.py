#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("output", help="GDS file to write")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map for LEF and DEF")
    args = parser.parse_args()

    # CELL LAYOUTS
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    known = {cell.name for library in libraries for cell in library.each_cell()}

    # DEF
    # LEF paths are given whole, since the reader takes relative ones from the DEF's folder and
    # would drop the vias with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = args.layer_map
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Every cell placed in the top must come from a layout, never from its LEF outline. The other
    # children of the top are the vias of the routing.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
    missing = sorted(placed - known)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    layout.write(args.output)
    print(f"gds: {top.name} with {top.child_instances()} instances of {len(placed)} cells to {args.output}")


if __name__ == "__main__":
    main()
