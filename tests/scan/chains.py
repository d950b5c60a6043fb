#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist from scan_in to scan_out and write their lengths."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE)

PASS_CELL = re.compile(r"_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER_CELL = re.compile(r"_inv_\d+$")
TIE_LOW_CELL = re.compile(r"_tielo$")


class NetlistError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unexpected text: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [f"const{bit}" for bit in format(int(text), "032b")]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:]
    width = int(size) if size else 32
    if base == "b" and set(digits) <= set("01"):
        bits = digits
    elif base in "dh" and not set(digits.lower()) & set("xz?"):
        bits = format(int(digits, 10 if base == "d" else 16), "b")
    else:
        return ["constx"] * width
    bits = bits.rjust(width, "0")[-width:]
    return [f"const{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        direction = self.take()
        bounds = None
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek() == ")":
                pins[pin] = []
            else:
                pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            first = self.expression(module)
            if self.peek() == "{":
                # Replication: the first expression was the count.
                count = int("".join(bit[-1] for bit in first), 2)
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = list(first)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            else:
                low = high
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.cache = {}
        self.spares = {}

    def chains(self, name):
        if name in self.cache:
            return self.cache[name]
        module = self.modules[name]
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            for target, source in zip(left, right):
                a, b = root(target), root(source)
                if a != b:
                    alias[a] = b

        # A spare flip-flop has its scan enable held low by a tie cell, never shifts and is on no chain.
        tied_low = {"const0"}
        for cell, instance, pins in module.instances:
            if TIE_LOW_CELL.search(cell):
                tied_low.update(root(net) for net in pins.get("L_LO", []))

        loads = defaultdict(list)
        scan_flops = set()
        spares = 0
        for cell, instance, pins in module.instances:
            if "SCD" in pins and pins.get("SCE") and root(pins["SCE"][0]) in tied_low:
                spares += 1
            elif "SCD" in pins:
                scan_flops.add(instance)
                loads[root(pins["SCD"][0])].append(("flop", instance, pins["Q"][0] if pins.get("Q") else None))
            elif PASS_CELL.search(cell) and pins.get("A") and pins.get("X"):
                loads[root(pins["A"][0])].append(("buffer", instance, pins["X"][0], 0))
            elif INVERTER_CELL.search(cell) and pins.get("A") and pins.get("Y"):
                loads[root(pins["A"][0])].append(("buffer", instance, pins["Y"][0], 1))
            elif cell in self.modules:
                inner = self.modules[cell]
                inputs = inner.bits(self.scan_in)
                outputs = inner.bits(self.scan_out)
                if pins.get(self.scan_in) and pins.get(self.scan_out):
                    inside = self.chains(cell)
                    for position, net in enumerate(pins[self.scan_in]):
                        index = int(inputs[position].rsplit("[", 1)[1].rstrip("]"))
                        outer = pins[self.scan_out][outputs.index(f"{self.scan_out}[{index}]")]
                        loads[root(net)].append(("block", instance, outer, index, inside))

        outputs = {root(net): net for net in module.bits(self.scan_out)}
        found = {}
        covered = set()
        for start in module.bits(self.scan_in):
            index = int(start.rsplit("[", 1)[1].rstrip("]"))
            length, inverted, flops = self.follow(module, root, loads, outputs, root(start), start)
            overlap = covered & flops
            if overlap:
                raise NetlistError(f"{name}: {start} passes {len(overlap)} flip-flops of another chain, such as {sorted(overlap)[0]}")
            covered |= flops
            found[index] = (length, inverted)
        missed = scan_flops - covered
        if missed:
            raise NetlistError(f"{name}: {len(missed)} scan flip-flops are on no chain, such as {sorted(missed)[0]}")
        self.cache[name] = found
        self.spares[name] = spares
        return found

    def follow(self, module, root, loads, outputs, net, start):
        length = 0
        inverted = 0
        flops = set()
        seen = set()
        while net not in outputs:
            if net in seen:
                raise NetlistError(f"{module.name}: the chain from {start} runs in a loop")
            seen.add(net)
            ends = []
            pending = [(net, 0)]
            while pending:
                current, parity = pending.pop()
                if current in outputs:
                    ends.append(("port", None, current, parity))
                for load in loads.get(current, []):
                    if load[0] == "buffer":
                        pending.append((root(load[2]), parity ^ load[3]))
                    else:
                        ends.append(load + (parity,))
            if len(ends) != 1:
                names = ", ".join(str(end[1] or end[2]) for end in ends[:4])
                raise NetlistError(f"{module.name}: the chain from {start} has {len(ends)} next stages after {length} flip-flops ({names})")
            end = ends[0]
            inverted ^= end[-1]
            if end[0] == "port":
                net = end[2]
                break
            if end[0] == "flop":
                if end[2] is None:
                    raise NetlistError(f"{module.name}: {end[1]} has no Q output")
                length += 1
                flops.add(end[1])
                net = root(end[2])
            else:
                inner_length, inner_inverted = end[4][end[3]]
                length += inner_length
                inverted ^= inner_inverted
                net = root(end[2])
        if outputs.get(net, "").rsplit("[", 1)[-1] != start.rsplit("[", 1)[-1]:
            raise NetlistError(f"{module.name}: the chain from {start} ends at {outputs[net]}")
        return length, inverted, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="gate netlists, the top's and those of its blocks")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--plusargs", help="file for the simulator's chain lengths")
    parser.add_argument("--expect", help="the lengths that the chains must have, in order, separated by commas")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlists:
            with open(path) as netlist:
                modules.update(Parser(tokenize(netlist.read())).modules())
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        tracer = Tracer(modules, args.scan_in, args.scan_out)
        chains = tracer.chains(args.top)
    except NetlistError as error:
        sys.exit(f"chains: {error}")
    for name, count in sorted(tracer.spares.items()):
        print(f"{name}: {count} spare flip-flops with the scan enable tied low, on no chain")

    lines = []
    for index in sorted(chains):
        length, inverted = chains[index]
        if length == 0:
            sys.exit(f"chains: chain {index} of {args.top} holds no flip-flop")
        print(f"chain {index}: {length} flip-flops{', inverted' if inverted else ''}")
        lines.append(f"+chain{index}_length={length}")
        lines.append(f"+chain{index}_inverted={inverted}")
    if args.expect is not None:
        expected = [int(length) for length in args.expect.split(",")]
        found = [chains[index][0] for index in sorted(chains)]
        if found != expected:
            sys.exit(f"chains: lengths {','.join(map(str, found))}, expected {args.expect}")
    if args.plusargs:
        with open(args.plusargs, "w") as output:
            output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
