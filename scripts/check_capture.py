#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# LIMITS
# Distances run from the centre of the A_DOUT pin to the centre of the register, along x plus y.
LIMIT_UM = 20.0
BANKS = 4
READ_PIN = re.compile(r"^A_DOUT\[(\d+)\]$")
FLOP_MASTER = re.compile(r"^sg13g2_s?df")
DATA_PIN = "D"

# Orientations by their DEF names, with the placed position of a point (x, y) of a master that is
# width wide and height tall, measured from the lower left corner of the placed box.
ORIENT = {
    "N": ("R0", lambda x, y, width, height: (x, y)),
    "S": ("R180", lambda x, y, width, height: (width - x, height - y)),
    "W": ("R90", lambda x, y, width, height: (height - y, x)),
    "E": ("R270", lambda x, y, width, height: (y, width - x)),
    "FN": ("MY", lambda x, y, width, height: (width - x, y)),
    "FS": ("MX", lambda x, y, width, height: (x, height - y)),
    "FW": ("MX90", lambda x, y, width, height: (y, x)),
    "FE": ("MY90", lambda x, y, width, height: (height - y, width - x)),
}
NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"


class CaptureError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        found = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(rf"^\s*SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;", body, re.M)
            origin = re.search(rf"^\s*ORIGIN\s+{NUMBER}\s+{NUMBER}\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                points = []
                for rect in re.finditer(rf"\bRECT\s+(?:MASK\s+\d+\s+)?{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;",
                                        pin.group(2)):
                    values = [float(value) for value in rect.groups()]
                    points += [(values[0], values[1]), (values[2], values[3])]
                for polygon in re.finditer(r"\bPOLYGON\s+(?:MASK\s+\d+\s+)?([^;]+);", pin.group(2)):
                    values = [float(value) for value in polygon.group(1).split()]
                    points += list(zip(values[0::2], values[1::2]))
                if points:
                    xs, ys = [x for x, _ in points], [y for _, y in points]
                    pins[pin.group(1)] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            masters[name] = {
                "class": " ".join(kind.group(1).split()) if kind else "",
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                "pins": pins,
            }
            found += 1
        if not found:
            raise CaptureError(f"{path}: no MACRO in this LEF")
    return masters


def read_pins(master):
    """The A_DOUT pins of a master, by bit."""
    bits = {}
    for pin in master["pins"]:
        match = READ_PIN.match(pin)
        if match:
            bits[int(match.group(1))] = pin
    return bits


# DEF
def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise CaptureError(f"{path}: no complete {name} section")
    body = [part.strip() for part in match.group(2).split(";")]
    items = [part for part in body if part]
    if len(items) != int(match.group(1)) or not all(item.startswith("-") for item in items):
        raise CaptureError(f"{path}: {name} declares {match.group(1)} items and holds {len(items)}")
    return items


def connections(statement):
    """The (instance, pin) pairs of a net, read up to its first option."""
    pairs = []
    tokens = statement.split(None, 2)
    rest = tokens[2] if len(tokens) > 2 else ""
    for token in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)|\+|\S+", rest):
        if token.group(0) == "+":
            break
        if token.group(1) is None:
            raise CaptureError(f"net {tokens[1]}: cannot read '{token.group(0)}'")
        pairs.append((token.group(1), token.group(2).replace("\\", "")))
    return pairs


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CaptureError(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3:
            raise CaptureError(f"{path}: cannot read component '{statement[:80]}'")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        component = {"master": words[2], "placed": place is not None}
        if place:
            component["at"] = (int(place.group(2)) / units, int(place.group(3)) / units)
            component["orient"] = place.group(4)
        components[words[1]] = component

    nets = {}
    net_of = {}
    for statement in section(text, "NETS", path):
        name = statement.split(None, 2)[1]
        nets[name] = connections(statement)
        for pair in nets[name]:
            net_of[pair] = name
    return {"components": components, "nets": nets, "net_of": net_of}


# GEOMETRY
def placed_point(component, master, x, y):
    """Die position of a point given in the master's own LEF frame."""
    width, height = master["size"]
    origin_x, origin_y = master["origin"]
    dx, dy = ORIENT[component["orient"]][1](x + origin_x, y + origin_y, width, height)
    return component["at"][0] + dx, component["at"][1] + dy


def centre(component, master):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["at"][0] + width / 2, component["at"][1] + height / 2


# CHECK
# Antenna diodes on a read net are passed over, since the router adds them after placement and they
# do not change which register catches the bit.
def capture(design, masters, bank, pin, limit):
    """The register and distance for one read bit, and the reason that it misses, if it does."""
    net = design["net_of"].get((bank, pin))
    if net is None:
        return None, "no net on the pin"
    loads = []
    for owner, other in design["nets"][net]:
        master = masters.get(design["components"].get(owner, {}).get("master"), {})
        if (owner, other) != (bank, pin) and master.get("class") != "CORE ANTENNACELL":
            loads.append((owner, other))
    if len(loads) != 1:
        names = ", ".join(f"{owner}/{other}" for owner, other in loads[:4])
        return None, f"net {net} reaches {len(loads)} pins{': ' + names if names else ''}"

    owner, load_pin = loads[0]
    if owner == "PIN":
        return None, f"net {net} goes to port {load_pin}"
    if owner not in design["components"]:
        raise CaptureError(f"net {net} names {owner}, which is no component")
    register = design["components"][owner]
    if not FLOP_MASTER.match(register["master"]):
        return None, f"net {net} reaches {owner} ({register['master']}), not a flip-flop"
    if load_pin != DATA_PIN:
        return None, f"net {net} reaches {owner}/{load_pin}, not its {DATA_PIN} input"
    if not register["placed"]:
        return None, f"{owner} is not placed"
    if masters.get(register["master"], {}).get("size") is None:
        raise CaptureError(f"no LEF size for {register['master']} of {owner}")

    bank_master = masters[design["components"][bank]["master"]]
    pin_x, pin_y = placed_point(design["components"][bank], bank_master, *bank_master["pins"][pin])
    register_x, register_y = centre(register, masters[register["master"]])
    distance = abs(pin_x - register_x) + abs(pin_y - register_y)
    if distance > limit:
        return (owner, distance), f"{owner} is {distance:.2f} um away, over {limit:g} um"
    return (owner, distance), None


def check(path, masters, banks_expected, limit):
    design = read_def(path)
    banks = sorted(name for name, item in design["components"].items()
                   if masters.get(item["master"], {}).get("class") == "BLOCK" and read_pins(masters[item["master"]]))
    print(f"capture {path}")
    missed = []
    total = 0
    for bank in banks:
        component = design["components"][bank]
        if not component["placed"]:
            raise CaptureError(f"{path}: bank {bank} is not placed")
        if component["orient"] not in ORIENT:
            raise CaptureError(f"{path}: bank {bank} has orientation {component['orient']}, which DEF does not know")
        master = masters[component["master"]]
        if master["size"] is None:
            raise CaptureError(f"no LEF size for {component['master']}")
        bits = read_pins(master)
        distances = []
        for bit in sorted(bits):
            total += 1
            found, fault = capture(design, masters, bank, bits[bit], limit)
            if found:
                distances.append((found[1], bits[bit], found[0]))
            if fault:
                missed.append(f"MISS {bank} {bits[bit]}: {fault}")
        orient = ORIENT[component["orient"]][0]
        if distances:
            worst = max(distances)
            mean = sum(distance for distance, _, _ in distances) / len(distances)
            print(f"bank {bank} {orient}: {len(distances)} of {len(bits)} bits on a flip-flop, "
                  f"worst {worst[0]:.2f} um ({worst[1]} to {worst[2]}), mean {mean:.2f} um")
        else:
            print(f"bank {bank} {orient}: 0 of {len(bits)} bits on a flip-flop")
    for line in missed:
        print(line)

    passed = not missed and len(banks) == banks_expected
    if len(banks) != banks_expected:
        print(f"FAIL capture {path}: {len(banks)} banks, expected {banks_expected}")
    elif missed:
        print(f"FAIL capture {path}: {len(missed)} of {total} read bits missed")
    else:
        print(f"PASS capture {path}: {total} read bits, each on a flip-flop within {limit:g} um")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="placed or routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="SRAM or cell LEF, repeated")
    parser.add_argument("--banks", type=int, default=BANKS, help="SRAM instances expected")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="largest distance in um")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        results = [check(path, masters, args.banks, args.limit) for path in args.defs]
    except (OSError, ValueError, CaptureError) as error:
        print(f"FAIL check_capture: {error}")
        return 1
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
