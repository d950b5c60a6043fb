#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CATEGORIES = ("header", "pins", "pin_geometry", "antenna", "obs", "other")
# A moved pin is a changed pin, so requiring pins also requires pin_geometry.
COVERS = {"pins": ("pins", "pin_geometry")}
SHOWN = 5

# LEF WORDS
HEADER = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
DEFAULTS = {"ORIGIN": ("0.0000", "0.0000")}
PIN_OTHER = ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")
SHAPES = ("RECT", "POLYGON", "PATH", "VIA")
BLOCK_WORDS = {"MACRO", "PIN", "OBS", "PORT", "END", "LAYER", "RECT", "POLYGON", "DIRECTION", "USE"}

# ANTENNAMODEL only qualifies the gate area and the ratios that follow it, and OXIDE1 is the default.
MODEL_DEPENDENT = ("ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")
DEFAULT_MODEL = "OXIDE1"

TOKEN = re.compile(r'"[^"]*"|;|[^\s;"]+|"')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "unset"
        self.use = "SIGNAL"
        self.ports = 0
        self.shapes = {}
        self.antenna = {}


class Macro:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.header = {}
        self.pins = {}
        self.obs = {}
        self.other = Counter()


# NUMBERS
def coordinate(text, where):
    if not NUMBER.fullmatch(text):
        raise LefError(f"{where}: {text!r} is not a number")
    return f"{float(text) + 0.0:.4f}"


def show(text):
    if NUMBER.fullmatch(text) and "." in text:
        return text.rstrip("0").rstrip(".")
    return text


def shown(words):
    return " ".join(show(word) for word in words)


# TOKENS
def read_tokens(path):
    tokens = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        first = True
        for match in TOKEN.finditer(line):
            text = match.group()
            if text.startswith("#"):
                break
            if text == '"':
                raise LefError(f"{path}:{number}: unmatched quote")
            tokens.append((text, number, first))
            first = False
    return tokens


class Reader:
    def __init__(self, path, tokens, position):
        self.path = path
        self.tokens = tokens
        self.position = position
        self.line = tokens[position - 1][1]

    def where(self):
        return f"{self.path}:{self.line}"

    def next(self):
        if self.position >= len(self.tokens):
            raise LefError(f"{self.path}: the file ends inside MACRO")
        text, self.line, _ = self.tokens[self.position]
        self.position += 1
        return text

    def statement(self, keyword):
        """Words up to the next ';', refusing to run into the next statement's line."""
        start = self.line
        words = [keyword]
        while True:
            if self.position >= len(self.tokens):
                raise LefError(f"{self.path}:{start}: {keyword} has no ';' before the end of the file")
            text, line, first = self.tokens[self.position]
            if first and text in BLOCK_WORDS and line != start:
                raise LefError(f"{self.path}:{start}: {keyword} has no ';' before line {line}")
            self.position += 1
            self.line = line
            if text == ";":
                return words
            words.append(text)


# PARSER
def read_shape(words, width, where):
    kind, rest = words[0], words[1:]
    mask = ()
    if rest[:1] == ["MASK"]:
        if len(rest) < 2:
            raise LefError(f"{where}: {kind} MASK without a number")
        mask = ("MASK", rest[1])
        rest = rest[2:]
    if "ITERATE" in rest:
        raise LefError(f"{where}: {kind} ITERATE is not read")
    if kind == "VIA":
        if len(rest) != 3:
            raise LefError(f"{where}: VIA takes x, y and a via name")
        return ("VIA", *mask, coordinate(rest[0], where), coordinate(rest[1], where), rest[2])

    values = [coordinate(text, where) for text in rest]
    if len(values) % 2:
        raise LefError(f"{where}: {kind} has an odd count of coordinates")
    points = list(zip(values[0::2], values[1::2]))
    if kind == "RECT":
        if len(points) != 2:
            raise LefError(f"{where}: RECT takes two points")
        xs = sorted((points[0][0], points[1][0]), key=float)
        ys = sorted((points[0][1], points[1][1]), key=float)
        return ("RECT", *mask, xs[0], ys[0], xs[1], ys[1])
    if kind == "POLYGON":
        if len(points) < 3:
            raise LefError(f"{where}: POLYGON takes at least three points")
        first = min(range(len(points)), key=lambda index: (float(points[index][0]), float(points[index][1])))
        points = points[first:] + points[:first]
        return ("POLYGON", *mask, *(value for point in points for value in point))
    if not points:
        raise LefError(f"{where}: PATH without points")
    if width is None:
        raise LefError(f"{where}: PATH without a WIDTH before it")
    return ("PATH", *mask, "WIDTH", width, *(value for point in points for value in point))


def read_geometry(reader, shapes, owner):
    """LAYER, WIDTH and shape statements up to the END of a PORT or OBS, into shapes by layer."""
    layer = None
    width = None
    while True:
        word = reader.next()
        if word == "END":
            return
        words = reader.statement(word)
        where = reader.where()
        if word == "LAYER":
            if len(words) < 2:
                raise LefError(f"{where}: LAYER without a name")
            layer = " ".join([words[1]] + [coordinate(text, where) if NUMBER.fullmatch(text) else text
                                           for text in words[2:]])
            width = None
        elif word == "WIDTH":
            if len(words) != 2:
                raise LefError(f"{where}: WIDTH takes one value")
            width = coordinate(words[1], where)
        elif word in SHAPES:
            if word != "VIA" and layer is None:
                raise LefError(f"{where}: {word} in {owner} before any LAYER")
            shapes.setdefault("VIA" if word == "VIA" else layer, set()).add(read_shape(words, width, where))
        elif word == "CLASS" and owner.startswith("pin"):
            shapes.setdefault("port CLASS", set()).add(tuple(words[1:]))
        else:
            raise LefError(f"{where}: unknown statement {word} in {owner}")


def read_antenna(words, pin, model, where):
    keyword = words[0]
    if len(words) not in (2, 4) or (len(words) == 4 and words[2] != "LAYER"):
        raise LefError(f"{where}: unreadable {keyword} in pin {pin.name}: {' '.join(words)}")
    if not NUMBER.fullmatch(words[1]):
        raise LefError(f"{where}: {keyword} value {words[1]!r} in pin {pin.name} is not a number")
    layer = words[3] if len(words) == 4 else ""
    key = (keyword, layer, model if keyword in MODEL_DEPENDENT else "")
    pin.antenna.setdefault(key, []).append(float(words[1]))


def read_pin(reader, macro, name):
    if name in macro.pins:
        raise LefError(f"{reader.where()}: pin {name} twice in MACRO {macro.name}")
    pin = macro.pins[name] = Pin(name)
    model = DEFAULT_MODEL
    while True:
        word = reader.next()
        if word == "END":
            close = reader.next()
            if close != name:
                raise LefError(f"{reader.where()}: END {close} inside pin {name}")
            return
        if word == "PORT":
            pin.ports += 1
            read_geometry(reader, pin.shapes, f"pin {name}")
            continue
        words = reader.statement(word)
        where = reader.where()
        if word in ("DIRECTION", "USE"):
            if len(words) < 2:
                raise LefError(f"{where}: {word} without a value in pin {name}")
            setattr(pin, word.lower(), " ".join(words[1:]))
        elif word == "ANTENNAMODEL":
            if len(words) != 2:
                raise LefError(f"{where}: ANTENNAMODEL takes one model in pin {name}")
            model = words[1]
        elif word.startswith("ANTENNA"):
            read_antenna(words, pin, model, where)
        elif word in PIN_OTHER:
            macro.other[f"pin {name}: {' '.join(words)}"] += 1
        else:
            raise LefError(f"{where}: unknown statement {word} in pin {name}")


def read_density(reader, macro):
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return
        words = reader.statement(word)
        if word == "LAYER":
            layer = " ".join(words[1:])
        elif word == "RECT" and layer:
            macro.other[f"DENSITY {layer}: {' '.join(words)}"] += 1
        else:
            raise LefError(f"{reader.where()}: unknown statement {word} in DENSITY")


def read_macro(path, tokens, position):
    reader = Reader(path, tokens, position)
    macro = Macro(reader.next(), path)
    while True:
        word = reader.next()
        if word == "END":
            close = reader.next()
            if close != macro.name:
                raise LefError(f"{reader.where()}: END {close} inside MACRO {macro.name}")
            return macro
        if word == "PIN":
            read_pin(reader, macro, reader.next())
        elif word == "OBS":
            read_geometry(reader, macro.obs, "OBS")
        elif word == "DENSITY":
            read_density(reader, macro)
        elif word in HEADER:
            words = reader.statement(word)
            where = reader.where()
            value = tuple(coordinate(text, where) if NUMBER.fullmatch(text) else text for text in words[1:])
            if word == "SYMMETRY":
                value = tuple(sorted(value))
            if word == "SITE":
                macro.header.setdefault(word, []).append(value)
                macro.header[word].sort()
            elif word in macro.header:
                raise LefError(f"{where}: {word} twice in MACRO {macro.name}")
            else:
                macro.header[word] = value
        else:
            macro.other[" ".join(reader.statement(word))] += 1


def read_lef(path, name=None):
    tokens = read_tokens(path)
    starts = [index for index, (text, _, first) in enumerate(tokens) if text == "MACRO" and first]
    names = [tokens[index + 1][0] if index + 1 < len(tokens) else "" for index in starts]
    if not starts:
        raise LefError(f"{path}: no MACRO")
    if name is None and len(starts) > 1:
        raise LefError(f"{path}: {len(starts)} macros ({', '.join(names)}), name one with --macro")
    if name is not None and name not in names:
        raise LefError(f"{path}: no MACRO {name}")
    position = starts[0] if name is None else starts[names.index(name)]
    return read_macro(path, tokens, position + 1)


# COMPARISON
def compare_header(old, new):
    differences = []
    if old.name != new.name:
        differences.append(f"MACRO {old.name} -> {new.name}")
    for word in HEADER:
        before = old.header.get(word, DEFAULTS.get(word))
        after = new.header.get(word, DEFAULTS.get(word))
        if before == after:
            continue
        if word == "SITE":
            before = "; ".join(shown(site) for site in before) if before else None
            after = "; ".join(shown(site) for site in after) if after else None
        else:
            before = shown(before) if before is not None else None
            after = shown(after) if after is not None else None
        differences.append(f"{word} {before or '(none)'} -> {after or '(none)'}")
    return differences


def compare_pins(old, new):
    differences = []
    for name in sorted(set(old.pins) | set(new.pins)):
        if name not in new.pins:
            differences.append(f"pin {name}: only in old")
        elif name not in old.pins:
            differences.append(f"pin {name}: only in new")
        else:
            for word in ("direction", "use"):
                before = getattr(old.pins[name], word)
                after = getattr(new.pins[name], word)
                if before != after:
                    differences.append(f"pin {name}: {word.upper()} {before} -> {after}")
    return differences


def compare_shapes(before, after, label):
    differences = []
    for layer in sorted(set(before) | set(after)):
        removed = sorted(before.get(layer, set()) - after.get(layer, set()))
        added = sorted(after.get(layer, set()) - before.get(layer, set()))
        if len(removed) == 1 and len(added) == 1:
            differences.append(f"{label} {layer}: {shown(removed[0])} -> {shown(added[0])}")
            continue
        differences += [f"{label} {layer}: {shown(shape)} only in old" for shape in removed]
        differences += [f"{label} {layer}: {shown(shape)} only in new" for shape in added]
    return differences


def shape_count(shapes):
    return sum(len(layer) for layer in shapes.values())


def compare_pin_geometry(old, new):
    differences = []
    for name in sorted(set(old.pins) | set(new.pins)):
        if name not in new.pins or name not in old.pins:
            side, pin = ("old", old.pins[name]) if name in old.pins else ("new", new.pins[name])
            differences.append(f"pin {name}: {shape_count(pin.shapes)} shapes, only in {side}")
            continue
        before, after = old.pins[name], new.pins[name]
        if before.ports != after.ports:
            differences.append(f"pin {name}: {before.ports} PORTs -> {after.ports}")
        differences += compare_shapes(before.shapes, after.shapes, f"pin {name}")
    return differences


def antenna_label(key):
    _, layer, model = key
    qualifiers = [text for text in (layer, model if model != DEFAULT_MODEL else "") if text]
    return f" ({', '.join(qualifiers)})" if qualifiers else ""


def antenna_values(values):
    return ", ".join(repr(value) for value in sorted(values)) if values else "(none)"


def compare_antenna(old, new):
    differences = []
    for name in sorted(set(old.pins) | set(new.pins)):
        if name not in new.pins or name not in old.pins:
            side, pin = ("old", old.pins[name]) if name in old.pins else ("new", new.pins[name])
            differences.append(f"pin {name}: {sum(len(values) for values in pin.antenna.values())} "
                               f"antenna values, only in {side}")
            continue
        before, after = old.pins[name].antenna, new.pins[name].antenna
        for key in sorted(set(before) | set(after)):
            if sorted(before.get(key, [])) != sorted(after.get(key, [])):
                differences.append(f"pin {name}: {key[0]} {antenna_values(before.get(key))} -> "
                                   f"{antenna_values(after.get(key))}{antenna_label(key)}")
    return differences


def compare_other(old, new):
    differences = [f"{line} only in old" for line in sorted((old.other - new.other).elements())]
    differences += [f"{line} only in new" for line in sorted((new.other - old.other).elements())]
    return differences


def compare(old, new):
    return {
        "header": compare_header(old, new),
        "pins": compare_pins(old, new),
        "pin_geometry": compare_pin_geometry(old, new),
        "antenna": compare_antenna(old, new),
        "obs": compare_shapes(old.obs, new.obs, "OBS"),
        "other": compare_other(old, new),
    }


# REPORT
def figures(macro):
    pin_shapes = sum(shape_count(pin.shapes) for pin in macro.pins.values())
    return (f"MACRO {macro.name}, {len(macro.pins)} pins with {pin_shapes} shapes, "
            f"{shape_count(macro.obs)} OBS shapes on {len(macro.obs)} layers")


def report(old, new, differences, required):
    lines = [f"old {old.path}: {figures(old)}", f"new {new.path}: {figures(new)}"]
    for category in CATEGORIES:
        found = differences[category]
        if not found:
            lines.append(f"{category}: same")
            continue
        lines.append(f"{category}: {len(found)} difference{'s' if len(found) > 1 else ''}")
        lines += [f"  {difference}" for difference in found[:SHOWN]]
        if len(found) > SHOWN:
            lines.append(f"  and {len(found) - SHOWN} more")

    differing = [category for category in CATEGORIES if differences[category]]
    failed = [category for category in required if differences[category]]
    if failed:
        verdict = f"FAIL {new.name}: required categories differ ({', '.join(failed)})"
    elif not differing:
        verdict = f"SAME {new.name}: every category matches"
    elif required:
        verdict = (f"PASS {new.name}: required categories match ({', '.join(required)}), "
                   f"others differ ({', '.join(differing)})")
    else:
        verdict = f"DIFFER {new.name}: categories differ ({', '.join(differing)}), none is required to match"
    lines.append(verdict)
    return lines, 1 if failed else 0


def categories(text):
    chosen = [word.strip() for word in text.split(",") if word.strip()]
    unknown = [word for word in chosen if word not in CATEGORIES]
    if unknown or not chosen:
        raise argparse.ArgumentTypeError(f"unknown category {', '.join(unknown) or text!r}, "
                                         f"choose from {', '.join(CATEGORIES)}")
    covered = {part for word in chosen for part in COVERS.get(word, (word,))}
    return [category for category in CATEGORIES if category in covered]


def main():
    parser = argparse.ArgumentParser(description="Compare two LEF abstracts of one macro, category by category.")
    parser.add_argument("old", help="abstract of the earlier release")
    parser.add_argument("new", help="abstract of the later release")
    parser.add_argument("--must-match", type=categories, default=[], metavar="CATEGORY[,CATEGORY...]",
                        help=f"exit 1 if one of these differs: {', '.join(CATEGORIES)} (pins takes in pin_geometry)")
    parser.add_argument("--macro", help="macro to compare when a file holds several")
    parser.add_argument("--report", metavar="FILE", help="write the report to this file as well")
    args = parser.parse_args()

    try:
        old = read_lef(args.old, args.macro)
        new = read_lef(args.new, args.macro)
        lines, status = report(old, new, compare(old, new), args.must_match)
    except (OSError, UnicodeDecodeError, LefError) as error:
        lines, status = [f"ERROR: {error}", "FAIL: the abstracts could not be compared"], 2
    print("\n".join(lines))
    if args.report:
        try:
            Path(args.report).write_text("\n".join(lines) + "\n")
        except OSError as error:
            print(f"ERROR: report not written: {error}")
            return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
