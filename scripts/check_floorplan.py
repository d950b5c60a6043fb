#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets of the plan."""

import argparse
import re
import sys
from pathlib import Path

# TARGETS
# Limits of the statement of work. The top's target holds over the rows open to logic. Rows under a
# soft blockage are wiring, left to repeaters and diodes. A region's own logic rows are held to a
# density that still routes, with the cells that placement adds. Placement fills the top's ingress
# block, its register fixed in columns and its port buffers beside them, to 90 to 93%, and it routes
# clean there.
TOP_AREA_LIMIT_MM2 = 7.0
FROZEN_BOX_UM = {"sultana_hts": (5217.60, 1474.20), "hts_ink": (1625.28, 687.96)}  # outline at RTL freeze
CHANNEL_LIMIT_UM = 40.0
UTILIZATION_TARGET = {"sultana_hts": 68.0, "hts_ink": 62.0}
UTILIZATION_TOLERANCE = 2.0
REGION_PLACED_LIMIT = 95.0
WIRING_LOGIC_LIMIT = 2.0                # synthesized cells placed in the wiring, % of its rows
SIGNAL_TOP_LAYER = {"sultana_hts": "TopMetal1", "hts_ink": "Metal5"}

# The kit's TM2.bR: TopMetal2 lines 5 um apart where one is wider than 5 um and they run side by side
# for over 50 um.
WIDE_TOPMETAL2_UM = 5.0
WIDE_TOPMETAL2_SPACE_UM = 5.0
WIDE_TOPMETAL2_RUN_UM = 50.0
LAYER_RANK = {layer: rank for rank, layer in enumerate(
    ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"])}

# PLAN OF THE TOP
WEST_ARM = ("u_ink_m", "u_ink_c")       # south to north, mirrored in MY
SOUTH_ARM = ("u_ink_y", "u_ink_k")      # west to east, in R0
CONTONE_PORTS = ("in_data", "in_valid", "in_ready")
EGRESS_PORTS = ("out_data", "out_valid", "out_ready")
FOOT_PORTS = ("clk", "ring_clk", "rst_n", "ring_rst_n", "ring_in_data", "ring_in_frame",
              "ring_out_data", "ring_out_frame", "scan_en", "test_mode", "scan_in", "scan_out")
EGRESS_REACH_UM = 100.0                 # how far along the notch edge from the spine

# PLAN OF THE PARTITION
PARTITION_PIN_LAYERS = ("Metal3", "Metal5")
BANK_PATTERN = re.compile(r"^RM_IHPSG13_")

# SPARE CELLS
# Each region that holds logic or repeaters keeps spare clusters, and every register has a spare
# within the reach below, measured from cell centre to cell centre along x and y. Spare cells carry
# the prefix of the flow's clusters, and their tie cells are not counted.
SPARE_REGIONS = {"sultana_hts": ("spine", "ingress", "band", "strip", "channel"), "hts_ink": ("band",)}
SPARE_REACH_UM = 250.0
SPARE_NAME = re.compile(r"^(spare_[a-z]+_\d+)_")
TIE_CELLS = re.compile(r"^sg13g2_tie(lo|hi)$")
REGISTER_CELLS = re.compile(r"^sg13g2_s?df")

# Orientations by their DEF names.
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
CHAIN_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")


class Box:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.y1 = min(x1, x2), min(y1, y2)
        self.x2, self.y2 = max(x1, x2), max(y1, y2)

    def area(self):
        return (self.x2 - self.x1) * (self.y2 - self.y1)

    def overlap(self, other):
        width = min(self.x2, other.x2) - max(self.x1, other.x1)
        height = min(self.y2, other.y2) - max(self.y1, other.y1)
        return width * height if width > 0 and height > 0 else 0.0

    def holds(self, x, y):
        return self.x1 <= x <= self.x2 and self.y1 <= y <= self.y2

    def __repr__(self):
        return f"({self.x1:.2f} {self.y1:.2f}) ({self.x2:.2f} {self.y2:.2f})"


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            kind = re.search(r"CLASS\s+(\w+)(\s+(\w+))?", body)
            kind = f"{kind.group(1)} {kind.group(3) or ''}".strip() if kind else ""
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": kind == "BLOCK",
                "filler": kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP"),
            }
    return masters, sites


# DEF
def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path, masters, sites):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design = {"units": units}

    die = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design["die"] = points

    design["rows"] = []
    for name, site, x, y, orient, count, step in re.findall(
            r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        height = sites[site][1]
        x0, y0 = int(x) / units, int(y) / units
        design["rows"].append(Box(x0, y0, x0 + int(count) * int(step) / units, y0 + height))

    design["components"] = {}
    for statement in statements(section(text, "COMPONENTS")):
        tokens = statement.split()
        name, master = tokens[1], tokens[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if master not in masters:
            raise SystemExit(f"check_floorplan: no LEF for {master} of {name}")
        size = masters[master]
        component = {"master": master, "block": size["block"], "filler": size["filler"], "placed": place is not None,
                     "timing": "+ SOURCE TIMING" in statement}
        if place:
            x, y, orient = int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)
            width, height = size["width"], size["height"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            component.update(orient=orient, box=Box(x, y, x + width, y + height))
        design["components"][name] = component

    design["pins"] = {}
    for statement in statements(section(text, "PINS")):
        name = statement.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": net.group(1) if net else name,
        }

    design["blockages"] = []
    for statement in statements(section(text, "BLOCKAGES")):
        if not statement.startswith("- PLACEMENT"):
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        hard = "+ SOFT" not in statement and "+ PARTIAL" not in statement
        design["blockages"].append((Box(*(int(value) / units for value in rect.groups())), hard))

    design["supply_wires"] = []
    for layer, width, points in re.findall(
            r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+((?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)\s*\)\s*){2})",
            section(text, "SPECIALNETS")):
        (x1, y1), (x2, y2) = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", points)
        x2, y2 = x1 if x2 == "*" else x2, y1 if y2 == "*" else y2
        half = int(width) / units / 2
        x1, y1, x2, y2 = (int(value) / units for value in (x1, y1, x2, y2))
        if y1 == y2:
            design["supply_wires"].append((layer, Box(x1, y1 - half, x2, y1 + half)))
        else:
            design["supply_wires"].append((layer, Box(x1 - half, y1, x1 + half, y2)))

    design["nets"] = {}
    design["wire_layers"] = {}
    for statement in statements(section(text, "NETS")):
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", statement)
        if layers:
            design["wire_layers"][name] = set(layers)
    return design


# FLOW SETTINGS
def tcl_value(text, start):
    if text[start] != "{":
        return text[start:].split(None, 1)[0]
    depth = 0
    for end in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[start + 1:end].strip()
    return text[start + 1:].strip()


def read_settings(flow_dir):
    settings = {}
    paths = sorted(Path(flow_dir).glob("*.tcl"))
    if not paths:
        raise SystemExit(f"check_floorplan: no flow settings in {flow_dir}")
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
            settings.setdefault(match.group(1), tcl_value(text, match.end()))
        for first, last in re.findall(r"set_routing_layers\s+.*-signal\s+(\w+)-(\w+)", text):
            settings["signal_layers"] = (first, last)
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, passed, check, detail):
        print(f"{'PASS' if passed else 'FAIL'} {check}: {detail}")
        if not passed:
            self.failed += 1


def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def inside_polygon(points, x, y):
    inside = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            inside = not inside
    return inside


def cells(design):
    return [(name, item) for name, item in design["components"].items() if not item["block"] and not item["filler"]]


def row_area(design, region, wiring=None):
    """Row area in region: all of it, or only the wiring under soft blockages, or only the rest."""
    total = 0.0
    for row in design["rows"]:
        area = row.overlap(region)
        if wiring is not None and area > 0:
            part = Box(max(row.x1, region.x1), max(row.y1, region.y1), min(row.x2, region.x2), min(row.y2, region.y2))
            soft = sum(blockage.overlap(part) for blockage, hard in design["blockages"] if not hard)
            area = soft if wiring else area - soft
        total += area
    return total


def in_wiring(design, x, y):
    return any(blockage.holds(x, y) for blockage, hard in design["blockages"] if not hard)


def cell_area(design, region, synthesized, wiring=None):
    """Area of the cells centred in region: the synthesized netlist's at its floorplan sizes, or all placed."""
    total = 0.0
    for name, item in cells(design):
        if not item["placed"] or (synthesized and name not in design["synthesized"]):
            continue
        box = item["box"]
        x, y = (box.x1 + box.x2) / 2, (box.y1 + box.y2) / 2
        if region.holds(x, y) and (wiring is None or in_wiring(design, x, y) == wiring):
            total += design["synthesized"][name] if synthesized else box.area()
    return total


def utilization_line(report, design, check, region, size):
    free = row_area(design, region, False)
    if free <= 0:
        wiring = row_area(design, region, True)
        logic = 100 * cell_area(design, region, True, True) / max(wiring, 1.0)
        report.line(wiring > 0 and logic <= WIRING_LOGIC_LIMIT, check,
                    f"{size}, wiring only: {logic:.1f}% of {wiring:.0f} um2 by synthesized cells "
                    f"(limit {WIRING_LOGIC_LIMIT:.0f}%)")
        return
    synthesized = 100 * cell_area(design, region, True, False) / free
    placed = 100 * cell_area(design, region, False, False) / free
    report.line(placed <= REGION_PLACED_LIMIT, check,
                f"{size}, {placed:.1f}% of {free:.0f} um2 of logic rows with the cells that placement added "
                f"(limit {REGION_PLACED_LIMIT:.0f}%), {synthesized:.1f}% by the synthesized cells")


def signal_layer_line(report, design, settings, level):
    limit = SIGNAL_TOP_LAYER[level]
    rank = LAYER_RANK[limit]
    problems = []
    if "signal_layers" not in settings:
        problems.append("no set_routing_layers in the flow")
    elif LAYER_RANK.get(settings["signal_layers"][1], len(LAYER_RANK)) > rank:
        problems.append(f"flow routes signals to {settings['signal_layers'][1]}")
    for name, pin in design["pins"].items():
        if pin["use"] == "SIGNAL" and LAYER_RANK.get(pin["layer"], len(LAYER_RANK)) > rank:
            problems.append(f"pin {name} on {pin['layer']}")
    for name, layers in design["wire_layers"].items():
        high = [layer for layer in layers if LAYER_RANK.get(layer, -1) > rank]
        if high:
            problems.append(f"net {name} on {' '.join(sorted(high))}")
    routed = len(design["wire_layers"])
    report.line(not problems, "routing layers",
                "; ".join(problems[:5]) if problems else
                f"signals up to {limit} in the flow and on {len(design['pins'])} pins and {routed} routed nets")


def topmetal2_line(report, design):
    lines = [box for layer, box in design["supply_wires"] if layer == "TopMetal2"]
    close = []
    for index, first in enumerate(lines):
        for second in lines[index + 1:]:
            if max(min(first.x2 - first.x1, first.y2 - first.y1),
                   min(second.x2 - second.x1, second.y2 - second.y1)) <= WIDE_TOPMETAL2_UM:
                continue
            across_x = max(first.x1, second.x1) - min(first.x2, second.x2)
            across_y = max(first.y1, second.y1) - min(first.y2, second.y2)
            if across_x > 0 and across_y < 0 and -across_y > WIDE_TOPMETAL2_RUN_UM:
                space, run = across_x, -across_y
            elif across_y > 0 and across_x < 0 and -across_x > WIDE_TOPMETAL2_RUN_UM:
                space, run = across_y, -across_x
            else:
                continue
            if space < WIDE_TOPMETAL2_SPACE_UM:
                close.append(f"{space:.2f} um over {run:.0f} um between {first} and {second}")
    report.line(bool(lines) and not close, "topmetal2 spacing",
                f"{len(close)} pairs too close, such as {close[0]}" if close else
                f"{len(lines)} lines, none wider than {WIDE_TOPMETAL2_UM:.0f} um within "
                f"{WIDE_TOPMETAL2_SPACE_UM:.0f} um of another over {WIDE_TOPMETAL2_RUN_UM:.0f} um")


# SPARES
def centre(box):
    return (box.x1 + box.x2) / 2, (box.y1 + box.y2) / 2


def spare_cells(design):
    return [(name, item) for name, item in cells(design)
            if item["placed"] and SPARE_NAME.match(name) and not TIE_CELLS.match(item["master"])]


def spare_lines(report, design, regions):
    spares = spare_cells(design)
    for region_name, region in regions.items():
        inside = [(name, item) for name, item in spares if region.holds(*centre(item["box"]))]
        clusters = {SPARE_NAME.match(name).group(1) for name, _ in inside}
        flops = sum(1 for _, item in inside if REGISTER_CELLS.match(item["master"]))
        report.line(bool(inside), f"spares {region_name}",
                    f"{len(inside)} cells in {len(clusters)} clusters, {flops} of them flip-flops" if inside else
                    "no spare cells")

    registers = [(name, centre(item["box"])) for name, item in cells(design)
                 if item["placed"] and REGISTER_CELLS.match(item["master"]) and not SPARE_NAME.match(name)]
    points = [centre(item["box"]) for _, item in spares]
    if not registers or not points:
        report.line(False, "spare reach", f"{len(registers)} registers and {len(points)} spare cells placed")
        return
    farthest, far_name = 0.0, ""
    for name, (x, y) in registers:
        nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in points)
        if nearest > farthest:
            farthest, far_name = nearest, name
    report.line(farthest <= SPARE_REACH_UM, "spare reach",
                f"the farthest of {len(registers)} registers, {far_name}, is {farthest:.0f} um from a spare "
                f"(limit {SPARE_REACH_UM:.0f} um)")


def spares_kept_line(report, placed, final):
    before = {name: item["master"] for name, item in placed["components"].items() if SPARE_NAME.match(name)}
    after = {name: item["master"] for name, item in final["components"].items() if SPARE_NAME.match(name)}
    lost = sorted(name for name in before if name not in after)
    changed = sorted(name for name in before if name in after and after[name] != before[name])
    problems = []
    if lost:
        problems.append(f"{len(lost)} removed, such as {lost[0]}")
    if changed:
        problems.append(f"{len(changed)} resized, such as {changed[0]} to {after[changed[0]]}")
    report.line(bool(before) and not problems, "spares kept",
                "; ".join(problems) if problems else f"all {len(before)} spare and tie cells of placement in the final layout")


# SCAN CHAINS
def chain_line(report, design, settings, index):
    scan_in = f"{settings.get('scan_in_port', 'scan_in')}[{index}]"
    scan_out = f"{settings.get('scan_out_port', 'scan_out')}[{index}]"
    if scan_in not in design["pins"] or scan_out not in design["pins"]:
        report.line(False, f"scan chain {index}", f"no port {scan_in} or {scan_out}")
        return
    pin_net = {}
    loads = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
            loads.setdefault(net, []).append((owner, pin))
    target = design["pins"][scan_out]["net"]

    # Depth-first along scan inputs, buffers and partitions' own chains.
    start = design["pins"][scan_in]["net"]
    stack = [(start, 0, 0)]
    seen = set()
    while stack:
        net, flops, blocks = stack.pop()
        if net == target and ("PIN", scan_out) in loads.get(net, []):
            report.line(True, f"scan chain {index}",
                        f"{scan_in} to {scan_out} through {flops} flip-flops and {blocks} partitions")
            return
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                continue
            item = design["components"].get(owner)
            if item is None:
                continue
            if pin == "SCD" and (owner, "Q") in pin_net:
                stack.append((pin_net[(owner, "Q")], flops + 1, blocks))
            elif item["block"] and pin == f"scan_in[{index}]" and (owner, f"scan_out[{index}]") in pin_net:
                stack.append((pin_net[(owner, f"scan_out[{index}]")], flops, blocks + 1))
            elif pin == "A" and CHAIN_CELLS.match(item["master"]):
                for output in ("X", "Y"):
                    if (owner, output) in pin_net:
                        stack.append((pin_net[(owner, output)], flops, blocks))
    report.line(False, f"scan chain {index}", f"{scan_in} does not reach {scan_out}")


def chain_lines(report, design, settings):
    chains = re.findall(r"\{(\d+)\s+\w+\}", settings.get("scan_chains", ""))
    if not chains:
        report.line(False, "scan chains", "no scan_chains in the flow settings")
        return
    for index in chains:
        chain_line(report, design, settings, int(index))


# TOP
def port_base(name):
    return name.split("[")[0]


def frozen_outline_line(report, design, level):
    die = design["die"]
    width = max(x for x, _ in die) - min(x for x, _ in die)
    height = max(y for _, y in die) - min(y for _, y in die)
    frozen = FROZEN_BOX_UM[level]
    report.line(abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005, "frozen outline",
                f"bounding box {width:.2f} x {height:.2f} um, frozen at {frozen[0]:.2f} x {frozen[1]:.2f} um")


def check_top(report, design, settings):
    level = "sultana_hts"
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    right, top = xs[-1], ys[-1]
    rectilinear = all(a[0] == b[0] or a[1] == b[1] for a, b in zip(die, die[1:] + die[:1]))
    notch = not inside_polygon(die, right - 1.0, top - 1.0)
    report.line(len(die) == 6 and rectilinear and notch, "outline",
                f"{len(die)} corners, {'rectilinear' if rectilinear else 'not rectilinear'}, "
                f"notch at the northeast {'open' if notch else 'covered'}: {die}")
    area = polygon_area(die) / 1e6
    report.line(area <= TOP_AREA_LIMIT_MM2, "area",
                f"{area:.3f} mm2 within a bounding box of {right - xs[0]:.2f} x {top - ys[0]:.2f} um "
                f"(limit {TOP_AREA_LIMIT_MM2} mm2)")
    frozen_outline_line(report, design, level)

    # PARTITIONS
    master = settings.get("partition_master", "hts_ink")
    partitions = {name: item for name, item in design["components"].items() if item["master"] == master}
    missing = [name for name in WEST_ARM + SOUTH_ARM if name not in partitions or not partitions[name]["placed"]]
    if missing:
        report.line(False, "partitions", f"missing or unplaced: {' '.join(missing)}")
        return
    wrong = []
    for name, expected in [(name, "FN") for name in WEST_ARM] + [(name, "N") for name in SOUTH_ARM]:
        if partitions[name]["orient"] != expected:
            wrong.append(f"{name} {ORIENT.get(partitions[name]['orient'])}")
    report.line(not wrong, "partition orientation",
                "; ".join(wrong) if wrong else "west arm in MY, south arm in R0, none rotated")
    box = {name: partitions[name]["box"] for name in WEST_ARM + SOUTH_ARM}
    south, north = (box[name] for name in WEST_ARM)
    first, second = (box[name] for name in SOUTH_ARM)
    arranged = (north.y1 >= south.y2 and first.x1 >= south.x2 and second.x1 >= first.x2
                and abs(first.y1 - south.y1) < 1e-3 and abs(second.y1 - first.y1) < 1e-3)
    report.line(arranged, "partition slots",
                f"{WEST_ARM[0]} {south}, {WEST_ARM[1]} {north}, {SOUTH_ARM[0]} {first}, {SOUTH_ARM[1]} {second}")
    if not arranged:
        return

    # REGIONS
    core_top = max(row.y2 for row in design["rows"])
    strip_top = max((row.y2 for row in design["rows"] if row.x2 > first.x1 + 1.0), default=first.y2)
    regions = {
        "band": Box(south.x1, south.y2, south.x2, north.y1),
        "spine": Box(south.x2, south.y1, first.x1, max(core_top, north.y2)),
        "channel": Box(first.x2, first.y1, second.x1, first.y2),
        "strip": Box(first.x1, first.y2, second.x2, strip_top),
    }
    channel = regions["channel"].x2 - regions["channel"].x1
    report.line(channel <= CHANNEL_LIMIT_UM, "channel",
                f"{channel:.2f} um between {SOUTH_ARM[0]} and {SOUTH_ARM[1]} (limit {CHANNEL_LIMIT_UM:.0f} um)")
    target = UTILIZATION_TARGET[level]
    for name, region in regions.items():
        size = f"{region.x2 - region.x1:.2f} x {region.y2 - region.y1:.2f} um"
        utilization_line(report, design, f"utilization {name}", region, size)
    free = sum(row_area(design, region, False) for region in regions.values())
    wiring = sum(row_area(design, region, True) for region in regions.values())
    synthesized = 100 * sum(design["synthesized"].values()) / free
    report.line(abs(synthesized - target) <= UTILIZATION_TOLERANCE, "utilization top",
                f"{synthesized:.1f}% of {free:.0f} um2 open to logic by the synthesized cells "
                f"(target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f}), and {wiring:.0f} um2 of wiring rows")

    # KEEP-OUTS
    stray = [name for name, item in cells(design) if item["placed"] and not any(
        region.holds((item["box"].x1 + item["box"].x2) / 2, (item["box"].y1 + item["box"].y2) / 2)
        for region in regions.values())]
    unblocked = [name for name in box if not any(
        hard and blockage.overlap(box[name]) >= box[name].area() - 1.0 for blockage, hard in design["blockages"])]
    problems = [f"{len(stray)} cells outside the regions, such as {stray[0]}"] if stray else []
    if unblocked:
        problems.append(f"no hard blockage over {' '.join(unblocked)}")
    report.line(not problems, "keep-outs",
                "; ".join(problems) if problems else "every cell in a region, every partition under a hard blockage")

    # PINS
    inner = [(x, y) for x, y in die if x not in (xs[0], right) and y not in (ys[0], top)]
    notch_x, notch_y = inner[0] if inner else (right, top)
    sides = {
        "west": (CONTONE_PORTS, lambda x, y: abs(x - xs[0]) < 1.0 and regions["band"].y1 <= y <= regions["band"].y2),
        "notch": (EGRESS_PORTS, lambda x, y: abs(y - notch_y) < 1.0 and notch_x <= x <= notch_x + EGRESS_REACH_UM),
        "south": (FOOT_PORTS, lambda x, y: abs(y - ys[0]) < 1.0 and regions["spine"].x1 <= x <= regions["spine"].x2),
    }
    for side, (bases, holds) in sides.items():
        names = [name for name, pin in design["pins"].items() if port_base(name) in bases]
        wrong = [name for name in names if design["pins"][name]["at"] is None or not holds(*design["pins"][name]["at"])]
        report.line(bool(names) and not wrong, f"pins {side}",
                    f"{len(wrong)} of {len(names)} misplaced, such as {wrong[0]} at {design['pins'][wrong[0]]['at']}"
                    if wrong else f"{len(names)} pins")
    known = set(CONTONE_PORTS + EGRESS_PORTS + FOOT_PORTS)
    others = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and port_base(name) not in known]
    report.line(not others, "pins other", f"not in the plan: {' '.join(others[:5])}" if others else "none")

    # SPARES
    # The ingress block is the west end of the band, and the rest of the band is wiring.
    band = regions["band"]
    ingress = band.x1 + float(settings.get("ingress_length", 0.0))
    spare_lines(report, design, {
        "spine": regions["spine"],
        "ingress": Box(band.x1, band.y1, ingress, band.y2),
        "band": Box(ingress, band.y1, band.x2, band.y2),
        "strip": regions["strip"],
        "channel": regions["channel"],
    })

    topmetal2_line(report, design)
    signal_layer_line(report, design, settings, level)
    chain_lines(report, design, settings)


# PARTITION
def check_partition(report, design, settings):
    level = "hts_ink"
    die = design["die"]
    outline = Box(min(x for x, _ in die), min(y for _, y in die), max(x for x, _ in die), max(y for _, y in die))
    report.line(len(die) == 4, "outline", f"{len(die)} corners, {outline.x2 - outline.x1:.2f} x {outline.y2 - outline.y1:.2f} um")
    frozen_outline_line(report, design, level)

    banks = sorted(((name, item) for name, item in design["components"].items()
                    if BANK_PATTERN.match(item["master"]) and item["placed"]), key=lambda pair: pair[1]["box"].y1)
    if len(banks) != 4:
        report.line(False, "bank orientation", f"{len(banks)} placed banks, expected 4")
        return
    middle = (banks[1][1]["box"].y2 + banks[2][1]["box"].y1) / 2
    wrong = [f"{name} {ORIENT.get(item['orient'])}" for name, item in banks
             if item["orient"] != ("N" if item["box"].y1 > middle else "FS")]
    report.line(not wrong, "bank orientation", "; ".join(wrong) if wrong else "north row in R0, south row in MX")

    band = Box(outline.x1, max(item["box"].y2 for _, item in banks[:2]), outline.x2, min(item["box"].y1 for _, item in banks[2:]))
    free = row_area(design, outline) - sum(
        row.overlap(blockage) for blockage, hard in design["blockages"] if hard for row in design["rows"])
    synthesized = sum(design["synthesized"].values())
    placed = cell_area(design, outline, False)
    target = UTILIZATION_TARGET[level]
    report.line(free > 0 and abs(100 * synthesized / free - target) <= UTILIZATION_TOLERANCE, "utilization partition",
                f"{100 * synthesized / max(free, 1.0):.1f}% of {free:.0f} um2 of free area by the synthesized cells "
                f"(target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f}), {100 * placed / max(free, 1.0):.1f}% with "
                f"the cells that placement added")

    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    wrong = [name for name, pin in signals.items() if pin["at"] is None or pin["layer"] not in PARTITION_PIN_LAYERS
             or abs(pin["at"][0] - outline.x1) >= 1.0 or not band.y1 <= pin["at"][1] <= band.y2]
    report.line(bool(signals) and not wrong, "pins west",
                f"{len(wrong)} of {len(signals)} off the band's west edge or its layers, such as {wrong[0]}"
                if wrong else f"{len(signals)} pins on the band's west edge, on {' and '.join(PARTITION_PIN_LAYERS)}")

    spare_lines(report, design, {"band": band})
    signal_layer_line(report, design, settings, level)
    chain_lines(report, design, settings)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(UTILIZATION_TARGET))
    parser.add_argument("floorplan_def", help="the level's DEF after the floorplan, for the synthesized cells")
    parser.add_argument("placed_def", help="the level's DEF after placement")
    parser.add_argument("--lef", action="append", default=[], help="cell, bank or partition LEF, repeated")
    parser.add_argument("--flow", help="the level's flow settings folder, by default flow/LEVEL")
    parser.add_argument("--final", help="the level's final DEF, to hold its spare cells to those of placement")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    flow_dir = args.flow or Path(__file__).resolve().parents[1] / "flow" / args.level
    settings = read_settings(flow_dir)
    floorplan = read_def(args.floorplan_def, masters, sites)
    design = read_def(args.placed_def, masters, sites)
    design["synthesized"] = {name: masters[item["master"]]["width"] * masters[item["master"]]["height"]
                             for name, item in cells(floorplan)}
    report = Report()
    if args.level == "sultana_hts":
        check_top(report, design, settings)
    else:
        check_partition(report, design, settings)
    if args.final:
        spares_kept_line(report, design, read_def(args.final, masters, sites))
    print(f"{'PASS' if report.failed == 0 else 'FAIL'} floorplan {args.level}: {report.failed} checks missed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
