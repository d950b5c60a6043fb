#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

CAPTURE_ROWS = 2                        # read-data capture rows beside each bank's pins
WINDOW_GCELLS = 4                       # the global router reports its tightest area over 4 x 4 gcells
OPEN_SHARE = 0.5                        # of a gcell's wires, free, for it to count as open
CLOSED_SHARE = 1.0                      # of one wire along the gcell, free, below which it is closed
PARTIAL_COUNT = 10
MOST_USED = 20
HISTOGRAM_EDGES = (0.0, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0)
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "PINS", "PINPROPERTIES", "REGIONS", "GROUPS", "SCANCHAINS",
                    "FILLS", "SLOTS", "STYLES")


class MapError(Exception):
    pass


class Layer:
    def __init__(self, name, rank, direction, pitch, offset, width, spacing):
        self.name = name
        self.rank = rank
        self.horizontal = direction == "HORIZONTAL"
        self.pitch = pitch
        self.offset = offset
        self.width = width
        self.spacing = spacing
        # TopMetal1's width and spacing pass its track pitch, so only every other track is usable.
        self.wire_pitch = max(pitch, width + spacing)

    def tracks_taken(self, width=None, spacing=None):
        width = self.width if width is None else width
        spacing = self.spacing if spacing is None else spacing
        return max(1, math.ceil((width + spacing) / self.wire_pitch - 1e-6))


# LEF
def lef_rects(body, path, what):
    rects = {}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if words[1] == "MASK":
                words = words[2:]
            rects.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif words[0] in ("POLYGON", "VIA"):
            raise MapError(f"{path}: {what} has a {words[0]} shape, which is not handled")
    return rects


def read_lef(path, layers, vias, macros):
    text = Path(path).read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        offset = re.search(r"^\s*OFFSET\s+([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = (re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
                   or re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S))
        if not (direction and pitch and width and spacing):
            raise MapError(f"{path}: routing layer {name} lacks a direction, pitch, width or spacing")
        layers[name] = Layer(name, len(layers), direction.group(1), float(pitch.group(1)),
                             float(offset.group(1)) if offset else 0.0, float(width.group(1)),
                             float(spacing.group(1)))

    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        vias[match.group(1)] = lef_rects(match.group(2), path, f"via {match.group(1)}")

    for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
        if not (size and kind):
            raise MapError(f"{path}: macro {name} lacks a size or class")
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
        shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        blocked = {}
        for obstruction in re.finditer(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
            for layer, rects in lef_rects(obstruction.group(1), path, f"macro {name}").items():
                blocked.setdefault(layer, []).extend(rects)
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M):
                for layer, rects in lef_rects(pin.group(2), path, f"pin {pin.group(1)} of {name}").items():
                    blocked.setdefault(layer, []).extend(rects)
        for layer in blocked:
            blocked[layer] = [(x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1])
                              for x1, y1, x2, y2 in blocked[layer]]
        macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                        "block": kind.group(1) == "BLOCK", "blocked": blocked}


def place_rect(rect, x, y, width, height, orient):
    x1, y1, x2, y2 = rect
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((x + px, y + py))
        elif orient == "S":
            corners.append((x + width - px, y + height - py))
        elif orient == "FN":
            corners.append((x + width - px, y + py))
        elif orient == "FS":
            corners.append((x + px, y + height - py))
        elif orient == "W":
            corners.append((x + height - py, y + px))
        elif orient == "E":
            corners.append((x + py, y + width - px))
        elif orient == "FW":
            corners.append((x + py, y + px))
        else:
            corners.append((x + height - py, y + width - px))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# DEF
class Design:
    def __init__(self, path, layers, vias, macros, gcell):
        self.path = path
        self.layers = layers
        self.vias = dict(vias)
        self.macros = macros
        self.gcell = gcell
        self.units = None
        self.name = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.rules = {}
        self.components = []
        self.blocked = {name: [] for name in layers}
        self.soft_blockages = []
        self.routed_nets = {"SIGNAL": 0, "CLOCK": 0}
        self.wire = None
        self.wrong_way = {name: 0.0 for name in layers}
        self.preferred = {name: 0.0 for name in layers}

    # Gcells over the die's bounding box, and wire per track and gcell along it.
    def start_grid(self):
        xs = [x for x, y in self.die]
        ys = [y for x, y in self.die]
        self.box = (min(xs), min(ys), max(xs), max(ys))
        self.columns = math.ceil((self.box[2] - self.box[0]) / self.gcell - 1e-9)
        self.rows_count = math.ceil((self.box[3] - self.box[1]) / self.gcell - 1e-9)
        self.wire = {}
        for name, layer in self.layers.items():
            tracks = self.tracks.get((name, "Y" if layer.horizontal else "X"))
            if tracks is not None:
                self.wire[name] = np.zeros((len(tracks), self.columns if layer.horizontal else self.rows_count))

    def um(self, token, line):
        try:
            return int(token) / self.units
        except ValueError:
            raise MapError(f"{self.path}:{line}: expected a number, found {token!r}") from None

    def fail(self, line, text):
        raise MapError(f"{self.path}:{line}: cannot parse: {' '.join(text)[:160]}")


def read_def(path, layers, vias, macros, gcell):
    design = Design(path, layers, vias, macros, gcell)
    section = None
    statement = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section in SKIPPED_SECTIONS:
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                continue
            if section:
                if not statement and words[0] == "END":
                    if len(words) != 2 or words[1] != section:
                        design.fail(number, words)
                    section = None
                    continue
                if not statement:
                    if words[0] != "-":
                        design.fail(number, words)
                    start = number
                statement.extend(words)
                if statement[-1] == ";":
                    section_statement(design, section, statement[:-1], start)
                    statement = []
                elif ";" in statement:
                    design.fail(number, words)
                continue
            if not statement and len(words) == 3 and words[2] == ";" and words[1].isdigit() and \
                    words[0] in SKIPPED_SECTIONS + ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "BLOCKAGES",
                                                    "SPECIALNETS", "NETS"):
                section = words[0]
                if section in ("SPECIALNETS", "NETS", "BLOCKAGES", "COMPONENTS") and design.wire is None:
                    if design.die is None or design.units is None:
                        design.fail(number, ["section", section, "before UNITS and DIEAREA"])
                    design.start_grid()
                continue
            if not statement and words == ["END", "DESIGN"]:
                break
            if not statement:
                start = number
            statement.extend(words)
            if statement[-1] == ";":
                header_statement(design, statement[:-1], start)
                statement = []
            elif ";" in statement:
                design.fail(number, words)
        else:
            raise MapError(f"{path}: ends without END DESIGN")
    if statement or section:
        raise MapError(f"{path}: ends inside {section or 'a statement'}")
    if design.wire is None:
        raise MapError(f"{path}: no NETS section")
    if sum(design.routed_nets.values()) == 0:
        raise MapError(f"{path}: no routed signal or clock nets")
    return design


def header_statement(design, words, line):
    key = words[0]
    if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "HISTORY", "TECHNOLOGY", "GCELLGRID"):
        return
    if key == "DESIGN" and len(words) == 2:
        design.name = words[1]
    elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) == 4:
        design.units = float(words[3])
    elif key == "DIEAREA":
        points = read_points(design, words, 1, line)[0]
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        if len(points) < 4:
            design.fail(line, words)
        design.die = points
    elif key == "ROW" and len(words) >= 6:
        site_step = 0.0
        count = 1
        if "DO" in words:
            index = words.index("DO")
            count = int(words[index + 1])
            if "STEP" in words:
                site_step = design.um(words[words.index("STEP") + 1], line)
        design.rows.append((design.um(words[3], line), design.um(words[4], line), count * site_step))
    elif key == "TRACKS":
        index = 1
        if words[index] == "MASK":
            index += 3 if words[index + 2] == "SAMEMASK" else 2
        axis = words[index]
        if axis not in ("X", "Y") or words[index + 2] != "DO" or words[index + 4] != "STEP" or \
                words[index + 6] != "LAYER":
            design.fail(line, words)
        first = design.um(words[index + 1], line)
        count = int(words[index + 3])
        step = design.um(words[index + 5], line)
        for name in words[index + 7:]:
            design.tracks[(name, axis)] = first + step * np.arange(count)
    else:
        design.fail(line, words)


def read_points(design, words, index, line):
    # Points of a path: ( x y [extension] ), where * repeats the last value.
    points = []
    last = (None, None)
    while index < len(words) and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            design.fail(line, words)
        values = words[index + 1:close]
        if len(values) not in (2, 3):
            design.fail(line, words)
        x = last[0] if values[0] == "*" else design.um(values[0], line)
        y = last[1] if values[1] == "*" else design.um(values[1], line)
        if x is None or y is None:
            design.fail(line, words)
        last = (x, y)
        points.append(last)
        index = close + 1
    return points, index


def section_statement(design, section, words, line):
    if section == "NETS":
        read_net(design, words, line)
    elif section == "SPECIALNETS":
        read_special_net(design, words, line)
    elif section == "COMPONENTS":
        read_component(design, words, line)
    elif section == "BLOCKAGES":
        read_blockage(design, words, line)
    elif section == "VIAS":
        read_via(design, words, line)
    elif section == "NONDEFAULTRULES":
        read_rule(design, words, line)


def read_via(design, words, line):
    name = words[1]
    fields = {}
    rects = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            design.fail(line, words)
        key = words[index + 1]
        if key == "RECT":
            layer = words[index + 2]
            (points, index) = read_points(design, words, index + 3, line)
            if len(points) != 2:
                design.fail(line, words)
            (x1, y1), (x2, y2) = points
            rects.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            continue
        sizes = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                 "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
        if key not in sizes:
            design.fail(line, words)
        fields[key] = words[index + 2:index + 2 + sizes[key]]
        index += 2 + sizes[key]
    if "VIARULE" in fields:
        if not all(key in fields for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
            design.fail(line, words)
        cut_x, cut_y = (design.um(value, line) for value in fields["CUTSIZE"])
        space_x, space_y = (design.um(value, line) for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        enclosure = [design.um(value, line) for value in fields["ENCLOSURE"]]
        origin = [design.um(value, line) for value in fields.get("ORIGIN", ["0", "0"])]
        offset = [design.um(value, line) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        bottom, _, top = fields["LAYERS"]
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            half_x = array_x / 2 + enclose_x
            half_y = array_y / 2 + enclose_y
            cx = origin[0] + shift_x
            cy = origin[1] + shift_y
            rects.setdefault(layer, []).append((cx - half_x, cy - half_y, cx + half_x, cy + half_y))
    design.vias[name] = rects


def read_rule(design, words, line):
    rule = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            design.fail(line, words)
        key = words[index + 1]
        if key == "HARDSPACING":
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            index += 3
            width = spacing = None
            while index < len(words) and words[index] != "+":
                if words[index] == "WIDTH":
                    width = design.um(words[index + 1], line)
                elif words[index] == "SPACING":
                    spacing = design.um(words[index + 1], line)
                elif words[index] not in ("DIAGWIDTH", "WIREEXT"):
                    design.fail(line, words)
                index += 2
            rule[layer] = (width, spacing)
        elif key in ("VIA", "VIARULE"):
            index += 3
        elif key == "MINCUTS":
            index += 4
        elif key == "PROPERTY":
            index += 4
        else:
            design.fail(line, words)
    design.rules[words[1]] = rule


def read_component(design, words, line):
    if len(words) < 3:
        design.fail(line, words)
    master = design.macros.get(words[2])
    if master is None or not master["block"]:
        return
    for key in ("PLACED", "FIXED", "COVER"):
        if key in words:
            index = words.index(key)
            break
    else:
        raise MapError(f"{design.path}:{line}: macro {words[1]} is not placed")
    (points, index) = read_points(design, words, index + 1, line)
    orient = words[index] if index < len(words) else ""
    if len(points) != 1 or orient not in ORIENTATIONS:
        design.fail(line, words)
    x, y = points[0]
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        box = (x, y, x + height, y + width)
    else:
        box = (x, y, x + width, y + height)
    design.components.append({"name": words[1], "master": words[2], "orient": orient, "box": box})
    for layer, rects in master["blocked"].items():
        if layer in design.blocked:
            design.blocked[layer].extend(place_rect(rect, x, y, width, height, orient) for rect in rects)


def read_blockage(design, words, line):
    kind = words[1]
    index = 3 if kind == "LAYER" else 2
    layer = words[2] if kind == "LAYER" else None
    if kind not in ("LAYER", "PLACEMENT"):
        design.fail(line, words)
    soft = False
    while index < len(words) and words[index] == "+":
        key = words[index + 1]
        if key in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET"):
            index += 2
        elif key == "SOFT":
            soft = True
            index += 2
        elif key in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK", "PARTIAL"):
            index += 3
        else:
            design.fail(line, words)
    rects = []
    while index < len(words):
        if words[index] != "RECT":
            design.fail(line, words)
        (points, index) = read_points(design, words, index + 1, line)
        if len(points) != 2:
            design.fail(line, words)
        (x1, y1), (x2, y2) = points
        rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not rects:
        design.fail(line, words)
    if layer in design.blocked:
        design.blocked[layer].extend(rects)
    elif kind == "PLACEMENT" and soft:
        design.soft_blockages.extend(rects)


def other_layer(design, via, layer):
    routing = [name for name in via if name in design.layers]
    if layer not in routing or len(routing) != 2:
        return None
    return routing[1] if routing[0] == layer else routing[0]


# Calls draw(layer, width, start, end) for each wire and draw(None, None, at, at, via) for each
# via of a special net, and returns the index after the wiring.
def read_wiring(design, words, index, line, special, draw):
    while True:
        layer = words[index] if index < len(words) else None
        if layer not in design.layers:
            design.fail(line, words)
        index += 1
        width = None
        if special:
            width = design.um(words[index], line)
            index += 1
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK") or \
                (special and index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE")):
            if words[index] == "+":
                index += 3
            elif words[index] == "TAPER":
                index += 1
            else:
                index += 2
        previous = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            token = words[index]
            if token == "(":
                (points, index) = read_points(design, words, index, line)
                for point in points:
                    if previous is not None:
                        draw(layer, width, previous, point)
                    previous = point
                if not points:
                    design.fail(line, words)
            elif token == "RECT":
                # A patch beside the last point, ( dx1 dy1 dx2 dy2 ), too short to count as wire.
                if previous is None or index + 6 >= len(words) or words[index + 1] != "(" or words[index + 6] != ")":
                    design.fail(line, words)
                for value in words[index + 2:index + 6]:
                    design.um(value, line)
                index += 7
            elif token == "VIRTUAL":
                (points, index) = read_points(design, words, index + 1, line)
                if len(points) != 1:
                    design.fail(line, words)
                previous = points[0]
            elif token == "MASK":
                index += 2
            else:
                via = design.vias.get(token)
                if via is None:
                    raise MapError(f"{design.path}:{line}: unknown via {token}")
                if previous is None:
                    design.fail(line, words)
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    index += 1
                repeat = (1, 1, 0.0, 0.0)
                if index < len(words) and words[index] == "DO":
                    if words[index + 2] != "BY" or words[index + 4] != "STEP":
                        design.fail(line, words)
                    repeat = (int(words[index + 1]), int(words[index + 3]),
                              design.um(words[index + 5], line), design.um(words[index + 6], line))
                    index += 7
                if special:
                    for column in range(repeat[0]):
                        for row in range(repeat[1]):
                            at = (previous[0] + column * repeat[2], previous[1] + row * repeat[3])
                            draw(None, None, at, at, via)
                following = other_layer(design, via, layer)
                if index < len(words) and words[index] == "(":
                    if following is None:
                        raise MapError(f"{design.path}:{line}: via {token} does not leave layer {layer}")
                    layer = following
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def read_net(design, words, line):
    use = "SIGNAL"
    rule = None
    parts = []
    index = 2
    while index < len(words):
        token = words[index]
        if token == "(":
            try:
                index = words.index(")", index) + 1
            except ValueError:
                design.fail(line, words)
        elif token == "+":
            key = words[index + 1] if index + 1 < len(words) else None
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_wiring(design, words, index + 2, line, False,
                                    lambda layer, width, a, b, via=None: parts.append((layer, a, b)))
            elif key == "USE":
                use = words[index + 2]
                index += 3
            elif key == "NONDEFAULTRULE":
                rule = words[index + 2]
                index += 3
            elif key in ("SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP", "XTALK", "FREQUENCY", "SHIELDNET"):
                index += 3
            elif key == "FIXEDBUMP":
                index += 2
            elif key == "PROPERTY":
                index += 4
            else:
                design.fail(line, words)
        else:
            design.fail(line, words)
    if use not in ("SIGNAL", "CLOCK") or not parts:
        return
    if rule is not None and rule not in design.rules:
        raise MapError(f"{design.path}:{line}: unknown non-default rule {rule}")
    design.routed_nets[use] += 1
    for layer_name, (x1, y1), (x2, y2) in parts:
        layer = design.layers[layer_name]
        width, spacing = design.rules.get(rule, {}).get(layer_name, (None, None))
        weight = layer.tracks_taken(width, spacing)
        if x1 != x2 and y1 != y2:
            raise MapError(f"{design.path}:{line}: diagonal wire on {layer_name}")
        horizontal = y1 == y2
        length = abs(x2 - x1) + abs(y2 - y1)
        if length == 0:
            continue
        if horizontal != layer.horizontal:
            design.wrong_way[layer_name] += length
            continue
        design.preferred[layer_name] += length
        if layer_name not in design.wire:
            raise MapError(f"{design.path}:{line}: no tracks for {layer_name}")
        tracks = design.tracks[(layer_name, "Y" if horizontal else "X")]
        across, low, high, origin = (y1, x1, x2, design.box[0]) if horizontal else (x1, y1, y2, design.box[1])
        # A wire off the track grid counts on the nearest track.
        index = min(max(int(np.searchsorted(tracks, across)), 1), len(tracks) - 1)
        index -= int(across - tracks[index - 1] < tracks[index] - across)
        spread(design.wire[layer_name][index], min(low, high) - origin, max(low, high) - origin, design.gcell, weight)


def cell(value, gcell):
    return math.floor(value / gcell + 1e-6)


def spread(cells, low, high, gcell, weight):
    first = min(max(cell(low, gcell), 0), len(cells) - 1)
    last = min(max(cell(high, gcell), 0), len(cells) - 1)
    for index in range(first, last + 1):
        begin = max(low, index * gcell)
        end = min(high, (index + 1) * gcell)
        if end > begin:
            cells[index] += weight * (end - begin)


def read_special_net(design, words, line):
    index = 2
    shapes = []

    def draw(layer, width, a, b, via=None):
        if via is not None:
            for via_layer, rects in via.items():
                for x1, y1, x2, y2 in rects:
                    shapes.append((via_layer, (a[0] + x1, a[1] + y1, a[0] + x2, a[1] + y2)))
            return
        half = width / 2
        shapes.append((layer, (min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                               max(a[0], b[0]) + half, max(a[1], b[1]) + half)))

    while index < len(words):
        token = words[index]
        if token == "(":
            try:
                index = words.index(")", index) + 1
            except ValueError:
                design.fail(line, words)
        elif token == "+":
            key = words[index + 1] if index + 1 < len(words) else None
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                start = index + 3 if key == "SHIELD" else index + 2
                index = read_wiring(design, words, start, line, True, draw)
            elif key == "RECT":
                layer = words[index + 2]
                (points, index) = read_points(design, words, index + 3, line)
                if len(points) != 2:
                    design.fail(line, words)
                (x1, y1), (x2, y2) = points
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key in ("USE", "SOURCE", "PATTERN", "WEIGHT", "ORIGINAL", "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
                index += 3
            elif key == "PROPERTY":
                index += 4
            else:
                design.fail(line, words)
        else:
            design.fail(line, words)
    for layer, rect in shapes:
        if layer in design.blocked:
            design.blocked[layer].append(rect)


# CAPACITY
def inside_intervals(polygon, across, horizontal):
    # Stretches of the die along one track of a rectilinear die.
    crossings = []
    count = len(polygon)
    for index in range(count):
        (x1, y1), (x2, y2) = polygon[index], polygon[(index + 1) % count]
        if horizontal and x1 == x2 and min(y1, y2) <= across < max(y1, y2):
            crossings.append(x1)
        elif not horizontal and y1 == y2 and min(x1, x2) <= across < max(x1, x2):
            crossings.append(y1)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def track_free_length(design, layer):
    horizontal = layer.horizontal
    tracks = design.tracks.get((layer.name, "Y" if horizontal else "X"))
    if tracks is None:
        raise MapError(f"{design.path}: no tracks for {layer.name}")
    along_origin = design.box[0] if horizontal else design.box[1]
    along_cells = design.columns if horizontal else design.rows_count
    along_end = along_cells * design.gcell
    bloat = layer.spacing + layer.width / 2

    per_track = [[] for _ in tracks]
    for x1, y1, x2, y2 in design.blocked[layer.name]:
        low, high, begin, end = (y1, y2, x1, x2) if horizontal else (x1, x2, y1, y2)
        first = np.searchsorted(tracks, low - bloat, side="right")
        last = np.searchsorted(tracks, high + bloat, side="left")
        for index in range(first, last):
            per_track[index].append((begin - bloat - along_origin, end + bloat - along_origin))

    free = np.zeros((len(tracks), along_cells))
    bounds = np.arange(along_cells + 1) * design.gcell
    for index, track in enumerate(tracks):
        blocked = list(per_track[index])
        position = 0.0
        for low, high in inside_intervals(design.die, track, horizontal):
            blocked.append((position, low - along_origin))
            position = high - along_origin
        blocked.append((position, along_end))
        intervals = np.array(merged(blocked))
        lows = intervals[:, 0]
        highs = intervals[:, 1]
        covered = np.clip(bounds[:, None] - lows[None, :], 0, highs - lows).sum(axis=1)
        free[index] = design.gcell - np.diff(covered)
    return free


def wire_capacity(layer, free, gcell):
    step = math.ceil(layer.wire_pitch / layer.pitch - 1e-6)
    if step == 1:
        return free.sum(axis=0)
    # Where a wire closes its neighbours, a run of k free tracks carries (k - 1) // step + 1 wires,
    # each as long as the run's mean free length.
    wires = np.zeros(free.shape[1])
    run = np.zeros(free.shape[1])
    length = np.zeros(free.shape[1])
    for values in list(free) + [np.zeros(free.shape[1])]:
        usable = values > gcell / 2
        ended = ~usable & (run > 0)
        wires += np.where(ended, ((run - 1) // step + 1) * length / np.maximum(run, 1), 0.0)
        run = np.where(usable, run + 1, 0)
        length = np.where(usable, length + values, 0.0)
    return wires


# REGIONS
def box_center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def short_name(name):
    match = re.search(r"\\?\[(\d+)\\?\]", name)
    return f"bank {match.group(1)}" if match else name


def top_regions(design):
    partitions = sorted((item for item in design.components), key=lambda item: (item["box"][0], item["box"][1]))
    if len(partitions) < 2:
        raise MapError(f"{design.path}: the top needs its partitions to find its regions")
    west_x = partitions[0]["box"][0]
    west = [item for item in partitions if abs(item["box"][0] - west_x) < 1.0]
    south = sorted((item for item in partitions if item not in west), key=lambda item: item["box"][0])
    west.sort(key=lambda item: item["box"][1])
    spine = (max(item["box"][2] for item in west), design.box[1],
             min(item["box"][0] for item in south), max(item["box"][3] for item in west))
    regions = [(item["name"], item["box"]) for item in partitions]
    for rect in design.soft_blockages:
        x, y = box_center(rect)
        if spine[0] <= x <= spine[2]:
            nearest = min(partitions, key=lambda item: min(abs(item["box"][1] - y), abs(item["box"][3] - y))
                          + min(abs(item["box"][0] - x), abs(item["box"][2] - x)))
            regions.append((f"bus corridor of {nearest['name']}", rect))
    band = (design.box[0], west[0]["box"][3], spine[0], west[1]["box"][1])
    band_wiring = [rect for rect in design.soft_blockages if rect[2] <= spine[0] + 0.01
                   and rect[1] >= band[1] - 0.01 and rect[3] <= band[3] + 0.01]
    ingress_end = min(rect[0] for rect in band_wiring) if band_wiring else band[2]
    regions.append(("ingress block", (band[0], band[1], ingress_end, band[3])))
    regions.append(("band", (ingress_end, band[1], band[2], band[3])))
    regions.append(("spine", spine))
    south_top = max(item["box"][3] for item in south)
    for left, right in zip(south, south[1:]):
        regions.append(("channel", (left["box"][2], design.box[1], right["box"][0], south_top)))
    strip_top = max(high for low, high in inside_intervals(design.die, (spine[2] + design.box[2]) / 2, False))
    regions.append(("strip", (spine[2], south_top, design.box[2], strip_top)))
    return regions


def partition_regions(design):
    banks = design.components
    if not banks:
        raise MapError(f"{design.path}: the partition needs its banks to find its regions")
    regions = [(short_name(item["name"]), item["box"]) for item in banks]
    if design.rows:
        row_ys = sorted({y for x, y, length in design.rows})
        height = min((b - a for a, b in zip(row_ys, row_ys[1:])), default=0.0)
        widest = max(length for x, y, length in design.rows)
        band_rows = [(x, y, length) for x, y, length in design.rows if length > 0.9 * widest]
        band = (min(x for x, y, length in band_rows), min(y for x, y, length in band_rows),
                max(x + length for x, y, length in band_rows), max(y for x, y, length in band_rows) + height)
        for item in banks:
            low, high = item["box"][0], item["box"][2]
            beside = sorted({y for x, y, length in band_rows if x < high and x + length > low},
                            key=lambda y: min(abs(y - item["box"][3]), abs(y + height - item["box"][1])))
            if beside:
                chosen = beside[:CAPTURE_ROWS]
                regions.append((f"capture rows of {short_name(item['name'])}",
                                (max(low, band[0]), min(chosen), min(high, band[2]), max(chosen) + height)))
        regions.append(("band", band))
        west = [item for item in banks if item["box"][0] < band[0] + 1.0]
        east = [item for item in banks if item not in west]
        if west and east:
            gap = (max(item["box"][2] for item in west), design.box[1], min(item["box"][0] for item in east),
                   design.box[3])
            regions.append(("middle gap", gap))
        if band[0] > design.box[0]:
            regions.append(("pin edge", (design.box[0], band[1], band[0], band[3])))
    return regions


def region_of(regions, x, y):
    for name, box in regions:
        if inside(box, x, y):
            return name
    return "die margin"


# REPORT
def histogram(values):
    counts = []
    edges = list(HISTOGRAM_EDGES) + [math.inf]
    for low, high in zip(edges, edges[1:]):
        if low == 0.0:
            counts.append(int(np.sum((values >= low) & (values <= high))))
        else:
            counts.append(int(np.sum((values > low) & (values <= high))))
    return counts


def bin_label(index):
    edges = list(HISTOGRAM_EDGES) + [math.inf]
    low, high = edges[index], edges[index + 1]
    if high == math.inf:
        return f"over {low:.0%}"
    return f"{low:.0%} to {high:.0%}"


def window_sums(array):
    padded = np.zeros((array.shape[0] + 1, array.shape[1] + 1))
    padded[1:, 1:] = np.cumsum(np.cumsum(array, axis=0), axis=1)
    size = WINDOW_GCELLS
    return padded[size:, size:] - padded[:-size, size:] - padded[size:, :-size] + padded[:-size, :-size]


def gcell_box(design, row, column, rows=1, columns=1):
    x = design.box[0] + column * design.gcell
    y = design.box[1] + row * design.gcell
    return (x, y, x + columns * design.gcell, y + rows * design.gcell)


class LayerMap:
    def __init__(self, design, layer):
        self.layer = layer
        self.tracks = design.tracks[(layer.name, "Y" if layer.horizontal else "X")]
        self.free = track_free_length(design, layer)
        self.track_wire = design.wire[layer.name]
        origin = design.box[1] if layer.horizontal else design.box[0]
        across = np.array([cell(track - origin, design.gcell) for track in self.tracks])
        cells = design.rows_count if layer.horizontal else design.columns
        capacity = np.zeros((cells, self.free.shape[1]))
        wire = np.zeros((cells, self.free.shape[1]))
        for index in range(cells):
            members = across == index
            capacity[index] = wire_capacity(layer, self.free[members], design.gcell)
            wire[index] = self.track_wire[members].sum(axis=0)
        self.capacity = capacity if layer.horizontal else capacity.T
        self.wire = wire if layer.horizontal else wire.T
        # A gcell with under half its wires free lies on a partition, bank or strap edge, where one
        # track can make 100%. Such gcells are listed apart from the open ones.
        nominal = design.gcell * design.gcell / layer.wire_pitch
        self.open = self.capacity >= OPEN_SHARE * nominal
        self.closed = self.capacity < CLOSED_SHARE * design.gcell
        self.partial = ~self.open & ~self.closed
        self.usage = np.where(self.closed, np.nan, self.wire / np.maximum(self.capacity, 1e-9))

    def open_usage(self):
        return np.where(self.open, self.usage, np.nan)

    # Usage of each cut across a region, a line of gcells across the layer's direction.
    def cuts(self, design, box):
        horizontal = self.layer.horizontal
        low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
        begin, end, origin = (box[0], box[2], design.box[0]) if horizontal else (box[1], box[3], design.box[1])
        members = (self.tracks > low) & (self.tracks < high)
        centres = origin + (np.arange(self.free.shape[1]) + 0.5) * design.gcell
        along = (centres > begin) & (centres < end)
        capacity = wire_capacity(self.layer, self.free[members][:, along], design.gcell)
        wire = self.track_wire[members][:, along].sum(axis=0)
        return centres[along], wire, capacity


def analyse(design, level):
    used = [layer for layer in sorted(design.layers.values(), key=lambda layer: layer.rank)
            if design.preferred[layer.name] + design.wrong_way[layer.name] > 0]
    maps = [LayerMap(design, layer) for layer in used]
    regions = top_regions(design) if level == "top" else partition_regions(design)
    stack = np.stack([layer_map.open_usage() for layer_map in maps])
    open_any = ~np.all(np.isnan(stack), axis=0)
    worst = np.where(open_any, np.nanmax(np.where(np.isnan(stack), -1.0, stack), axis=0), np.nan)
    return maps, regions, worst, open_any


def box_text(box):
    return f"({box[0]:.1f}, {box[1]:.1f}) ({box[2]:.1f}, {box[3]:.1f})"


def ranked(design, maps, mask_name, count):
    entries = []
    for layer_map in maps:
        mask = getattr(layer_map, mask_name)
        for row, column in zip(*np.nonzero(mask)):
            entries.append((layer_map.usage[row, column], layer_map.layer.name, row, column, layer_map))
    entries.sort(key=lambda item: (-item[0], item[1], item[2], item[3]))
    return entries[:count]


def gcell_lines(design, regions, entries):
    lines = [f"{'rank':>4}  {'gcell (um)':<36} {'layer':<10} {'usage':>6} {'wires':>6} {'used':>6} "
             f"{'free':>6}  region"]
    for rank, (value, layer_name, row, column, layer_map) in enumerate(entries, 1):
        box = gcell_box(design, row, column)
        wires = layer_map.capacity[row, column] / design.gcell
        used = layer_map.wire[row, column] / design.gcell
        lines.append(f"{rank:>4}  {box_text(box):<36} {layer_name:<10} {value:>6.1%} {wires:>6.1f} {used:>6.1f} "
                     f"{wires - used:>6.1f}  {region_of(regions, *box_center(box))}")
    return lines


def cut_line(design, region_name, layer_name, centres, wire, capacity):
    usage = np.where(capacity >= design.gcell, wire / np.maximum(capacity, 1e-9), -1.0)
    worst = int(np.argmax(usage))
    return (f"{region_name:<26} {layer_name:<10} {wire.sum() / capacity.sum():>6.1%} {usage[worst]:>6.1%} "
            f"{centres[worst]:>8.1f} {capacity[worst] / design.gcell:>6.1f} {wire[worst] / design.gcell:>6.1f} "
            f"{(capacity[worst] - wire[worst]) / design.gcell:>6.1f}")


def write_report(design, maps, regions, worst, areas, out):
    lines = [f"Routing map of {design.name} from {design.path}",
             f"gcell {design.gcell:.2f} um, {design.columns} x {design.rows_count} gcells",
             f"routed nets: {design.routed_nets['SIGNAL']} signal, {design.routed_nets['CLOCK']} clock",
             "usage: routed wire along the preferred direction over the free length of the wire tracks",
             ""]

    # LAYERS
    lines.append(f"{'layer':<10} {'dir':<4} {'pitch':>6} {'wire pitch':>10} {'wire (um)':>10} {'wrong way':>9} "
                 f"{'open':>6} {'part':>6} {'mean':>6} {'worst':>6} {'worst part':>10} {'on closed (um)':>14}")
    for layer_map in maps:
        layer = layer_map.layer
        total = design.preferred[layer.name] + design.wrong_way[layer.name]
        mean = layer_map.wire[layer_map.open].sum() / max(layer_map.capacity[layer_map.open].sum(), 1e-9)
        lines.append(f"{layer.name:<10} {'H' if layer.horizontal else 'V':<4} {layer.pitch:>6.2f} "
                     f"{layer.wire_pitch:>10.2f} {total:>10.0f} {design.wrong_way[layer.name] / total:>9.1%} "
                     f"{int(layer_map.open.sum()):>6d} {int(layer_map.partial.sum()):>6d} {mean:>6.1%} "
                     f"{layer_map.usage[layer_map.open].max(initial=0.0):>6.1%} "
                     f"{layer_map.usage[layer_map.partial].max(initial=0.0):>10.1%} "
                     f"{layer_map.wire[layer_map.closed].sum():>14.1f}")
    lines.append("")

    # HISTOGRAM
    lines.append("Usage histogram, open gcells per layer")
    lines.append(f"{'usage':<12}" + "".join(f"{layer_map.layer.name:>10}" for layer_map in maps) + f"{'worst':>10}")
    columns = [histogram(layer_map.usage[layer_map.open]) for layer_map in maps]
    columns.append(histogram(worst[~np.isnan(worst)]))
    for index in range(len(HISTOGRAM_EDGES)):
        lines.append(f"{bin_label(index):<12}" + "".join(f"{column[index]:>10d}" for column in columns))
    lines.append("")

    # MOST USED GCELLS
    lines.append(f"Most used open gcells")
    lines.extend(gcell_lines(design, regions, ranked(design, maps, "open", MOST_USED)))
    lines.append("")
    lines.append(f"Most used gcells with under half their wires free")
    lines.extend(gcell_lines(design, regions, ranked(design, maps, "partial", PARTIAL_COUNT)))
    lines.append("")

    # WINDOWS
    size = WINDOW_GCELLS * design.gcell
    lines.append(f"Most used window of {WINDOW_GCELLS} x {WINDOW_GCELLS} gcells ({size:.1f} um) per layer")
    lines.append(f"{'layer':<10} {'window (um)':<36} {'usage':>6}  region")
    for layer_map in maps:
        if min(layer_map.wire.shape) < WINDOW_GCELLS:
            continue
        wire_sum = window_sums(np.where(layer_map.closed, 0.0, layer_map.wire))
        capacity_sum = window_sums(np.where(layer_map.closed, 0.0, layer_map.capacity))
        nominal = WINDOW_GCELLS ** 2 * design.gcell ** 2 / layer_map.layer.wire_pitch
        ratio = np.where(capacity_sum >= OPEN_SHARE * nominal, wire_sum / np.maximum(capacity_sum, 1e-9), -1.0)
        row, column = np.unravel_index(np.argmax(ratio), ratio.shape)
        if ratio[row, column] >= 0:
            box = gcell_box(design, row, column, WINDOW_GCELLS, WINDOW_GCELLS)
            lines.append(f"{layer_map.layer.name:<10} {box_text(box):<36} {ratio[row, column]:>6.1%}  "
                         f"{region_of(regions, *box_center(box))}")
    lines.append("")

    # AREAS ASKED FOR
    for x1, y1, x2, y2 in areas:
        part = (slice(cell(y1 - design.box[1], design.gcell), math.ceil((y2 - design.box[1]) / design.gcell - 1e-6)),
                slice(cell(x1 - design.box[0], design.gcell), math.ceil((x2 - design.box[0]) / design.gcell - 1e-6)))
        lines.append(f"Area {box_text((x1, y1, x2, y2))}, {region_of(regions, (x1 + x2) / 2, (y1 + y2) / 2)}")
        for layer_map in maps:
            usable = ~layer_map.closed[part]
            capacity = layer_map.capacity[part][usable].sum()
            if capacity > 0:
                lines.append(f"  {layer_map.layer.name:<10} {layer_map.wire[part][usable].sum() / capacity:>6.1%} "
                             f"over the area, worst gcell {layer_map.usage[part][usable].max():.1%}")
            else:
                lines.append(f"  {layer_map.layer.name:<10} closed")
        lines.append("")

    lines.append("Regions")
    for region_name, box in regions:
        lines.append(f"  {region_name:<26} {box_text(box)}")
    lines.append("")

    # CUTS ACROSS REGIONS
    lines.append("Cuts across each region, on the layers that run along it")
    lines.append(f"{'region':<26} {'layer':<10} {'mean':>6} {'worst':>6} {'at':>8} {'wires':>6} {'used':>6} {'free':>6}")
    for region_name, box in regions:
        along_x = box[2] - box[0] >= box[3] - box[1]
        across_size = box[3] - box[1] if along_x else box[2] - box[0]
        total_wire = total_capacity = 0.0
        for layer_map in maps:
            if layer_map.layer.horizontal != along_x:
                continue
            centres, wire, capacity = layer_map.cuts(design, box)
            # A region that the layer mostly cannot cross, such as a partition at the top, is left out.
            if capacity.size == 0 or capacity.mean() <= OPEN_SHARE * across_size / layer_map.layer.wire_pitch * design.gcell:
                continue
            total_wire = total_wire + wire
            total_capacity = total_capacity + capacity
            lines.append(cut_line(design, region_name, layer_map.layer.name, centres, wire, capacity))
        if not np.isscalar(total_capacity):
            lines.append(cut_line(design, region_name, "together", centres, total_wire, total_capacity))
    lines.append("")

    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines) + "\n")


# PICTURE
HEAT_COLOURS = ("#ffffff", "#fff7bc", "#fee391", "#fec44f", "#fe9929", "#ec7014", "#cc4c02", "#e31a1c",
                "#a50f15", "#c51b8a", "#54278f", "#000000", "#c8c8c8")


def draw_map(design, worst, open_any, regions, areas, cover_macros, title, out, width_px):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("MAP")

    def dbox(box):
        return db.Box(*(int(round(value / layout.dbu)) for value in box))

    def label(text, x, y, centred=True):
        shape = db.Text(text, db.Trans(int(x / layout.dbu), int(y / layout.dbu)))
        shape.halign = db.Text.HAlignCenter if centred else db.Text.HAlignLeft
        top.shapes(layout.layer(52, 0)).insert(shape)

    # HEAT
    # Bins: no wire, each histogram bin, then gcells closed on every layer.
    bins = [db.Region() for _ in HEAT_COLOURS]
    edges = list(HISTOGRAM_EDGES) + [math.inf]
    for row in range(design.rows_count):
        for column in range(design.columns):
            if not open_any[row, column]:
                number = len(HEAT_COLOURS) - 1
            elif worst[row, column] <= 0.0:
                number = 0
            else:
                number = next(index for index in range(len(edges) - 1)
                              if edges[index] < worst[row, column] <= edges[index + 1]) + 1
            bins[number].insert(dbox(gcell_box(design, row, column)))
    die = db.Region(db.Polygon([db.Point(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
                                for x, y in design.die]))
    for number, region in enumerate(bins):
        top.shapes(layout.layer(number + 1, 0)).insert(region.merged() & die)
    top.shapes(layout.layer(53, 0)).insert(die)

    # OUTLINES AND NAMES
    # A name too long for its region goes beside it, over a neighbouring macro where there is one.
    um_per_pixel = (design.box[2] - design.box[0]) * 1.04 / width_px
    macros = [item["box"] for item in design.components]
    for name, box in regions:
        if box in macros:
            top.shapes(layout.layer(50, 0)).insert(dbox(box))
            if cover_macros:
                top.shapes(layout.layer(54, 0)).insert(dbox(box))
        else:
            top.shapes(layout.layer(51, 0)).insert(dbox(box))
        x, y = box_center(box)
        half = len(name) * 4 * um_per_pixel
        if 2 * half < box[2] - box[0]:
            label(name, x, y)
            continue
        gap = 4 * um_per_pixel
        places = [(side, box[1] + share * (box[3] - box[1])) for share in (0.5, 0.25, 0.75)
                  for side in (box[2] + gap + half, box[0] - gap - half)]
        beside = [place for place in places if any(inside(macro, place[0], place[1]) for macro in macros)]
        label(name, *(beside or places)[0])

    for number, area in enumerate(areas, 1):
        top.shapes(layout.layer(56, 0)).insert(dbox(area))
        label(str(number), area[2] + 6 * um_per_pixel, area[3])

    # LEGEND
    span = design.box[2] - design.box[0]
    swatch = span / 60
    legend_y = design.box[1] - 3 * swatch
    edges = list(HISTOGRAM_EDGES)
    names = ["no wire"] + [f"{low:.0%}-{high:.0%}".replace("%-", "-") for low, high in zip(edges, edges[1:])]
    names += [f"over {edges[-1]:.0%}", "closed"]
    if cover_macros:
        names[-1] = "closed, or a partition"
    for number, name in enumerate(names):
        x = design.box[0] + number * span / (len(names) + 1)
        top.shapes(layout.layer(number + 1, 0)).insert(dbox((x, legend_y, x + swatch, legend_y + swatch)))
        top.shapes(layout.layer(55, 0)).insert(dbox((x, legend_y, x + swatch, legend_y + swatch)))
        label(name, x + 1.3 * swatch, legend_y + swatch / 3, False)
    label(title, design.box[0], design.box[3] + swatch, False)

    # VIEW
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-visible", "true"), ("text-color", "#000000")):
        view.set_config(key, value)
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("MAP").cell_index(), index)
    styles = [(number + 1, colour, colour, 0, 1) for number, colour in enumerate(HEAT_COLOURS)]
    styles += [(54, "#c8c8c8", "#c8c8c8", 0, 1), (53, "#606060", "#606060", 1, 1), (51, "#1f4e9e", "#1f4e9e", 1, 1),
               (50, "#000000", "#000000", 1, 2), (55, "#606060", "#606060", 1, 1), (56, "#00a000", "#00a000", 1, 2),
               (52, "#000000", "#000000", 1, 1)]
    for number, fill, frame, dither, width in styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = db.DBox(design.box[0] - swatch, legend_y - swatch, design.box[2] + swatch, design.box[3] + 3 * swatch)
    view.zoom_box(frame)
    height_px = int(width_px * frame.height() / frame.width())
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(out), width_px, height_px)
    if not Path(out).is_file() or Path(out).stat().st_size == 0:
        raise MapError(f"{out} was not written")


def main():
    parser = argparse.ArgumentParser(description="Track usage of a routed level per gcell and layer.")
    parser.add_argument("level", choices=("top", "partition"))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gcell", type=float, required=True, help="gcell edge in um")
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--picture-width", type=int, default=1600)
    parser.add_argument("--area", type=float, nargs=4, action="append", default=[],
                        metavar=("X1", "Y1", "X2", "Y2"), help="also report the usage over this area")
    arguments = parser.parse_args()

    try:
        layers, vias, macros = {}, {}, {}
        for path in arguments.lef:
            read_lef(path, layers, vias, macros)
        if not layers:
            raise MapError("no routing layers in the LEF files")
        design = read_def(arguments.def_file, layers, vias, macros, arguments.gcell)
        maps, regions, worst, open_any = analyse(design, arguments.level)
        write_report(design, maps, regions, worst, arguments.area, arguments.report)
        if arguments.picture:
            title = (f"{design.name}: worst layer per {design.gcell:g} um gcell, routed wire over free track "
                     f"length, {Path(arguments.def_file).name}")
            draw_map(design, worst, open_any, regions, arguments.area, arguments.level == "top", title,
                     arguments.picture, arguments.picture_width)
    except (MapError, OSError) as error:
        print(f"routing map: {error}", file=sys.stderr)
        return 1
    print(Path(arguments.report).read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
