#!/usr/bin/env python3
"""Hold a level's hand-off views to its layout: the abstract against the DEF, the timing model against the layout's timing."""

import argparse
import re
import sys
from pathlib import Path

GRID = 1e-3                      # um, one database unit


class ViewError(Exception):
    pass


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Die corners and pins of a DEF, in microns: {name: {"use": USE, "shapes": [(layer, rect)]}}."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise ViewError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    found = {}
    for entry in pins.group(2).split(";\n"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET \S+", entry)
        if not head:
            raise ViewError(f"{path}: unreadable pin: {entry[:80]}")
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not layers:
                continue
            if not place or place.group(3) not in ORIENTATIONS:
                raise ViewError(f"{path}: pin {head.group(1)} has a shape without a placement")
            turn = ORIENTATIONS[place.group(3)]
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *numbers in layers:
                a = turn(int(numbers[0]), int(numbers[1]))
                b = turn(int(numbers[2]), int(numbers[3]))
                rect = (min(a[0], b[0]) + origin[0], min(a[1], b[1]) + origin[1],
                        max(a[0], b[0]) + origin[0], max(a[1], b[1]) + origin[1])
                shapes.append((layer, tuple(value / scale for value in rect)))
        found[head.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(found) != int(pins.group(1)):
        raise ViewError(f"{path}: PINS says {pins.group(1)} pins, {len(found)} read")
    return corners, found


# LEF
def read_lef(path):
    """The one macro of an abstract: size, pins as in read_def, and obstructions by layer."""
    macro = None
    size = None
    pins = {}
    obstructions = {}
    section = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if macro:
                raise ViewError(f"{path}: more than one macro")
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = words[1]
            pins[section] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "USE" and section in pins:
            pins[section]["use"] = words[1]
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and section:
            if words[0] == "POLYGON" or words[1] == "MASK":
                raise ViewError(f"{path}:{number}: only plain RECT shapes are read: {line.strip()}")
            rect = tuple(float(value) for value in words[1:5])
            if section == "OBS":
                obstructions.setdefault(layer, []).append(rect)
            else:
                pins[section]["shapes"].append((layer, rect))
        elif words[0] == "END" and len(words) > 1 and words[1] in (section, macro):
            section = None
        elif words[0] == "END" and section == "OBS":
            section = None
    if not macro or not size:
        raise ViewError(f"{path}: no MACRO or SIZE")
    return macro, size, pins, obstructions


# REGIONS
def polygon_cells(corners, xs, ys):
    """Cells of the grid xs by ys that lie inside the rectilinear polygon."""
    edges = [(corners[index], corners[(index + 1) % len(corners)]) for index in range(len(corners))]
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if abs(a[0] - b[0]) < GRID]
    inside = set()
    for j, (bottom, top) in enumerate(zip(ys, ys[1:])):
        middle_y = (bottom + top) / 2
        for i, (left, right) in enumerate(zip(xs, xs[1:])):
            middle_x = (left + right) / 2
            crossings = sum(1 for x, low, high in verticals if x > middle_x and low < middle_y < high)
            if crossings % 2:
                inside.add((i, j))
    return inside


def rect_cells(rects, xs, ys):
    covered = set()
    for left, bottom, right, top in rects:
        for i, (x0, x1) in enumerate(zip(xs, xs[1:])):
            if x0 >= left - GRID / 2 and x1 <= right + GRID / 2:
                for j, (y0, y1) in enumerate(zip(ys, ys[1:])):
                    if y0 >= bottom - GRID / 2 and y1 <= top + GRID / 2:
                        covered.add((i, j))
    return covered


def grid(values):
    ordered = []
    for value in sorted(values):
        if not ordered or value - ordered[-1] > GRID / 2:
            ordered.append(value)
    return ordered


def outside_area(rect, corners):
    """Area of a rectangle that lies outside the polygon."""
    xs = grid([rect[0], rect[2]] + [x for x, _ in corners if rect[0] < x < rect[2]])
    ys = grid([rect[1], rect[3]] + [y for _, y in corners if rect[1] < y < rect[3]])
    inside = polygon_cells(corners, xs, ys)
    return sum((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
               for i in range(len(xs) - 1) for j in range(len(ys) - 1) if (i, j) not in inside)


def edge_distance(rect, corners):
    """Distance from the rectangle to the nearest polygon edge that runs along one of its sides."""
    nearest = None
    for index, a in enumerate(corners):
        b = corners[(index + 1) % len(corners)]
        if abs(a[0] - b[0]) < GRID:
            low, high = sorted((a[1], b[1]))
            if rect[1] >= low - GRID and rect[3] <= high + GRID:
                distance = min(abs(rect[0] - a[0]), abs(rect[2] - a[0]))
            else:
                continue
        else:
            low, high = sorted((a[0], b[0]))
            if rect[0] >= low - GRID and rect[2] <= high + GRID:
                distance = min(abs(rect[1] - a[1]), abs(rect[3] - a[1]))
            else:
                continue
        nearest = distance if nearest is None else min(nearest, distance)
    return nearest


def same_shapes(first, second):
    key = lambda shapes: sorted((layer, tuple(round(value / GRID) for value in rect)) for layer, rect in shapes)
    return key(first) == key(second)


def check_abstract(lef_path, def_path, edge_gap):
    """Faults of the abstract against the DEF, and a line of figures."""
    corners, def_pins = read_def(def_path)
    macro, size, lef_pins, obstructions = read_lef(lef_path)
    faults = []
    short = {}

    # OUTLINE
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    if min(xs) != 0 or min(ys) != 0:
        faults.append(f"outline: the DEF's die starts at ({min(xs)}, {min(ys)}), not at the origin")
    if abs(size[0] - max(xs)) > GRID or abs(size[1] - max(ys)) > GRID:
        faults.append(f"outline: SIZE {size[0]} BY {size[1]} against a die box of {max(xs)} by {max(ys)}")
    overlap = obstructions.get("OVERLAP", [])
    if len(corners) > 4 or overlap:
        cut_x = grid(xs + [value for rect in overlap for value in (rect[0], rect[2])])
        cut_y = grid(ys + [value for rect in overlap for value in (rect[1], rect[3])])
        die = polygon_cells(corners, cut_x, cut_y)
        shape = rect_cells(overlap, cut_x, cut_y)
        if die != shape:
            faults.append(f"outline: OVERLAP covers {len(shape - die)} cells outside the die and misses {len(die - shape)} of it")

    # SHAPES INSIDE THE DIE
    for layer, rects in obstructions.items():
        for rect in rects:
            if layer != "OVERLAP" and outside_area(rect, corners) > GRID * GRID:
                faults.append(f"obstruction on {layer} reaches outside the die: {rect}")

    # PINS
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(def_signals - lef_signals):
        faults.append(f"pin {name}: in the DEF, not a signal pin of the abstract")
    for name in sorted(lef_signals - def_signals):
        faults.append(f"pin {name}: in the abstract, not a signal pin of the DEF")
    for name in sorted(def_signals & lef_signals):
        if not same_shapes(def_pins[name]["shapes"], lef_pins[name]["shapes"]):
            faults.append(f"pin {name}: abstract {lef_pins[name]['shapes']} against DEF {def_pins[name]['shapes']}")
        for layer, rect in lef_pins[name]["shapes"]:
            distance = edge_distance(rect, corners)
            if distance is None or distance > edge_gap + GRID:
                faults.append(f"pin {name}: {layer} {rect} is not on an edge of the die")
            elif distance > GRID:
                short[name] = distance

    # SUPPLY PINS
    supplies = {name: pin for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        faults.append("supply: the DEF has no POWER or GROUND pin")
    for name, pin in sorted(supplies.items()):
        view = lef_pins.get(name)
        if not view or view["use"] != pin["use"]:
            faults.append(f"supply {name}: USE {pin['use']} in the DEF, {view['use'] if view else 'no pin'} in the abstract")
        elif not same_shapes(pin["shapes"], view["shapes"]):
            faults.append(f"supply {name}: {len(view['shapes'])} shapes in the abstract differ from the DEF's {len(pin['shapes'])}")

    supply_text = ", ".join(f"{name} {pin['use'].lower()} {len(pin['shapes'])} shapes on "
                            f"{'/'.join(sorted({layer for layer, _ in pin['shapes']}))}" for name, pin in sorted(supplies.items()))
    figures = (f"{macro}: die of {len(corners)} corners, {size[0]} by {size[1]} um, "
               f"{len(def_signals)} signal pins, {len(short)} of them "
               f"{max(short.values()) if short else 0:.2f} um short of their edge, {supply_text}")
    return faults, figures


# TIMING
def read_table(path):
    entries = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[2] not in ("setup", "hold", "delay_max", "delay_min"):
            raise ViewError(f"{path}:{number}: unreadable line {line!r}")
        try:
            entries[tuple(fields[:3])] = float(fields[3])
        except ValueError:
            raise ViewError(f"{path}:{number}: unreadable value {fields[3]!r}") from None
    if not entries:
        raise ViewError(f"{path}: no boundary figures")
    return entries


def check_timing(layout_path, model_path, tolerance):
    layout = read_table(layout_path)
    model = read_table(model_path)
    faults = []
    for key in sorted(set(layout) - set(model)):
        faults.append(f"{' '.join(key)}: in the layout ({layout[key]:.4f} ns), not in the view")
    for key in sorted(set(model) - set(layout)):
        faults.append(f"{' '.join(key)}: in the view ({model[key]:.4f} ns), not in the layout")
    shared = sorted(set(layout) & set(model), key=lambda key: -abs(model[key] - layout[key]))
    for key in shared:
        difference = model[key] - layout[key]
        if abs(difference) > tolerance:
            faults.append(f"{' '.join(key)}: view {model[key]:.4f} ns, layout {layout[key]:.4f} ns, "
                          f"{difference * 1000:+.1f} ps")
    worst = shared[0] if shared else None
    figures = f"{len(shared)} figures compared"
    if worst:
        figures += (f", worst {(model[worst] - layout[worst]) * 1000:+.1f} ps on {' '.join(worst)} "
                    f"(view {model[worst]:.4f}, layout {layout[worst]:.4f})")
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract", help="LEF abstract against the DEF of the same stage")
    abstract.add_argument("lef")
    abstract.add_argument("def_file", metavar="def")
    abstract.add_argument("--edge-gap", type=float, default=0.0,
                          help="um that a signal pin may stop short of its die edge")
    timing = commands.add_parser("timing", help="timing model's figures against the layout's")
    timing.add_argument("layout", help="figures of the routed layout")
    timing.add_argument("model", help="figures of the Liberty view")
    timing.add_argument("--tolerance", type=float, default=0.020, help="ns")
    args = parser.parse_args()

    try:
        if args.command == "abstract":
            faults, figures = check_abstract(args.lef, args.def_file, args.edge_gap)
            name = f"abstract {args.lef}"
        else:
            faults, figures = check_timing(args.layout, args.model, args.tolerance)
            name = f"timing {args.model} within {args.tolerance * 1000:.0f} ps"
    except (OSError, ViewError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1
    for fault in faults:
        print(f"  {fault}")
    print(f"{'FAIL' if faults else 'PASS'} {name}: {figures}"
          + (f", {len(faults)} faults" if faults else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
