#!/usr/bin/env python3
"""Find the nets of a gate-level netlist that carry given logic functions of its registers and ports."""

import argparse
import json
import re
import sys

MAX_SUPPORT = 22


# LIBERTY
# Combinational output functions by cell and pin. Sequential cells and cells without a function
# are left out, so that their outputs stay free inputs.
def read_liberty(path):
    functions = {}
    cell = None
    sequential = False
    pin = None
    direction = None
    pending = []

    def close():
        if cell and not sequential:
            for pin_name, function in pending:
                functions.setdefault(cell, {})[pin_name] = function

    for line in open(path, encoding="utf-8", errors="replace"):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            close()
            cell = match.group(1)
            sequential = False
            pending = []
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            sequential = True
        match = re.search(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            direction = None
        match = re.search(r"\bdirection\s*:\s*\"?(\w+)", line)
        if match:
            direction = match.group(1)
        match = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", line)
        if match and pin and direction == "output":
            pending.append((pin, match.group(1)))
    close()
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


# NETLIST
# A free net is keyed by the register or macro pin that drives it (REGISTER/PIN, with synthesis's
# cell suffix after '$' dropped), else by its own name, as a port's net is.
class Netlist:
    def __init__(self, path, functions):
        text = open(path, encoding="utf-8").read()
        self.drivers = {}
        self.keys = {}
        self.nets = set()
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        count = 0
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            count += 1
            name = name.lstrip("\\").strip()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]*?)\s*\)", body):
                net = net.strip().lstrip("\\")
                if net:
                    pins[pin] = net
                    self.nets.add(net)
            cell = functions.get(master)
            if cell:
                for pin, function in cell.items():
                    if pin in pins:
                        self.drivers[pins[pin]] = (compile_function(function), pins)
            else:
                for pin, net in pins.items():
                    if pin in ("Q", "Q_N", "GCLK") or master.startswith("hts_"):
                        self.keys[net] = name.split("$")[0] + "/" + pin
        if count == 0:
            sys.exit(f"net_functions: no instance read from {path}")
        self.supports = {}

    def key(self, net):
        return self.keys.get(net, net)

    def support(self, net):
        if net not in self.supports:
            if net in self.drivers:
                (names, _), pins = self.drivers[net]
                result = frozenset()
                for name in names:
                    result |= self.support(pins[name])
            else:
                result = frozenset([self.key(net)])
            self.supports[net] = result
        return self.supports[net]

    def evaluate(self, net, patterns, memo):
        if net not in memo:
            if net in self.drivers:
                (names, code), pins = self.drivers[net]
                memo[net] = eval(code, {}, {name: self.evaluate(pins[name], patterns, memo) for name in names})
            else:
                memo[net] = patterns[self.key(net)]
        return memo[net]


# EXHAUSTIVE PATTERNS
# Every assignment of the support is one bit of a wide integer, so two functions of the same
# support are equal exactly when their integers are.
def patterns(support):
    names = sorted(support)
    size = 1 << len(names)
    result = {}
    for index, name in enumerate(names):
        block = (1 << (1 << index)) - 1
        unit = block << (1 << index)
        period = 1 << (index + 1)
        value = 0
        for start in range(0, size, period):
            value |= unit << start
        result[name] = value
    return result, (1 << size) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("targets", help="JSON: a name to an expression over reg(\"REGISTER/PIN\") and port(\"NAME\")")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True, help="Tcl file that sets net_functions(NAME) to its nets")
    args = parser.parse_args()

    sys.setrecursionlimit(200000)
    netlist = Netlist(args.netlist, read_liberty(args.liberty))
    by_support = {}
    for net in netlist.nets:
        support = netlist.support(net)
        if len(support) <= MAX_SUPPORT:
            by_support.setdefault(support, []).append(net)

    targets = json.load(open(args.targets))
    found = {}
    for name, expression in targets.items():
        support = frozenset(re.findall(r"(?:reg|port)\(\"([^\"]+)\"\)", expression))
        unknown = [key for key in support if key not in netlist.keys.values() and key not in netlist.nets]
        if unknown:
            sys.exit(f"net_functions: {name} reads {unknown[0]}, which nothing in the netlist carries")
        if len(support) > MAX_SUPPORT:
            sys.exit(f"net_functions: {name} reads {len(support)} inputs, over {MAX_SUPPORT}")
        values, mask = patterns(support)
        target = eval(expression, {"reg": values.__getitem__, "port": values.__getitem__}) & mask
        nets = sorted(net for net in by_support.get(support, [])
                      if netlist.evaluate(net, values, {}) & mask == target)
        if not nets:
            sys.exit(f"net_functions: no net carries {name}")
        found[name] = nets
        print(f"{name}: {len(nets)} nets, such as {nets[0]}")

    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/net_functions.py from {args.netlist}\n")
        for name, nets in found.items():
            handle.write(f"set net_functions({name}) {{{' '.join('{' + net + '}' for net in nets)}}}\n")


if __name__ == "__main__":
    main()
