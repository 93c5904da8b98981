#!/usr/bin/env python3
# Spare flop clock check

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Cells that the trace passes through, input pin first
# Anything else that drives a clock net ends the trace as untraced.
REPEATERS = [
    (re.compile(r"^BUF"), "A", "Y"),
    (re.compile(r"^HB"), "A", "Y"),
    (re.compile(r"^INV"), "A", "Y"),
    (re.compile(r"^CKINV"), "A", "Y"),
]
CLOCK_GATE = (re.compile(r"^ICG"), "CLK", "GCLK")

# Output pins of the kit's cells and of the memory macros
# The netlist gives no pin directions, so every other pin is taken as an input.
CELL_OUTPUTS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}
MACRO_OUTPUT = re.compile(r"_out$")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"wire", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


def log(message):
    print(f"check_spare_clocks: {message}", flush=True)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = found.lastgroup
        position = found.end()
        if kind in ("space", "comment", "attribute"):
            continue
        value = found.group(kind)
        if kind == "escaped":
            # Treat an escaped simple name as the same net as the plain name
            kind = "name"
            if SIMPLE_NAME.match(value[1:]):
                value = value[1:]
        tokens.append((kind, value, found.start()))
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def where(self):
        if self.index < len(self.tokens):
            offset = self.tokens[self.index][2]
        else:
            offset = len(self.text)
        return self.text.count("\n", 0, offset) + 1

    def error(self, message):
        raise NetlistError(f"line {self.where()}: {message}")

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.error("unexpected end of file")
        if value is not None and token[1] != value:
            self.error(f"expected '{value}' but found '{token[1]}'")
        if kind is not None and token[0] != kind:
            self.error(f"expected a {kind} but found '{token[1]}'")
        self.index += 1
        return token[1]

    def skip_statement(self):
        while self.peek()[1] != ";":
            self.take()
        self.take(";")

    def range_bits(self):
        self.take("[")
        high = int(self.take(kind="number"))
        self.take(":")
        low = int(self.take(kind="number"))
        self.take("]")
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    def expression(self, buses):
        # Return the list of net bits that an expression connects, MSB first
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(buses)
                self.take("}")
                bits = inner * count
            else:
                while True:
                    bits += self.expression(buses)
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
            self.take("}")
            return bits
        if token[0] == "number":
            value = self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        if token[0] != "name":
            self.error(f"cannot read a connection at '{token[1]}'")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number"))
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number"))
                self.take("]")
                step = 1 if high >= low else -1
                return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in buses:
            return [f"{name}[{bit}]" for bit in buses[name]]
        return [name]

    def declaration(self, buses, ports):
        keyword = self.take()
        while self.peek()[1] in DECLARATIONS or self.peek()[1] in ("signed", "reg"):
            self.take()
        bits = self.range_bits() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")
            if bits is not None:
                buses[name] = bits
            if keyword in DIRECTIONS:
                ports[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
            # An ANSI header may start the next group with its own direction
            if self.peek()[1] in DIRECTIONS:
                return self.declaration(buses, ports)
        return None

    def module(self):
        self.take("module")
        top = self.take(kind="name")
        module = {"name": top, "buses": {}, "ports": {}, "aliases": [], "instances": {}}
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.declaration(module["buses"], module["ports"])
                else:
                    self.take()
            self.take(")")
        self.take(";")

        # Read the body statement by statement
        while True:
            token = self.peek()
            if token[0] == "end":
                self.error(f"module {top} has no endmodule")
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or word in DECLARATIONS:
                self.declaration(module["buses"], module["ports"])
                self.take(";")
            elif word == "assign":
                self.assignment(module)
            elif token[0] == "name":
                self.instance(module)
            else:
                self.error(f"cannot read the statement at '{word}'")

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module["buses"])
            self.take("=")
            right = self.expression(module["buses"])
            if len(left) != len(right):
                self.error(f"assign of {len(right)} bits to {len(left)} bits")
            module["aliases"] += list(zip(left, right))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        master = self.take(kind="name")
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take(kind="name")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"instance {name} does not connect its pins by name")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module["buses"])
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module["instances"]:
            self.error(f"instance {name} appears twice")
        module["instances"][name] = (master, pins)

    def netlist(self):
        modules = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.error(f"expected module but found '{self.peek()[1]}'")
            modules.append(self.module())
        return modules


def pick_top(modules):
    if not modules:
        raise NetlistError("no module found")
    used = {master for module in modules for master, _ in module["instances"].values()}
    tops = [module for module in modules if module["name"] not in used]
    if len(tops) != 1:
        raise NetlistError("cannot tell the top module among " + ", ".join(module["name"] for module in tops))
    return tops[0]


def is_output(master, pin):
    if KIT_CELL.search(master) or master.startswith(("ICG", "BUF", "INV", "HB", "CKINV")):
        return pin in CELL_OUTPUTS
    return pin in CELL_OUTPUTS or MACRO_OUTPUT.search(pin) is not None


def collect_drivers(module):
    drivers = defaultdict(list)
    for name, direction in module["ports"].items():
        if direction == "output":
            continue
        bits = module["buses"].get(name)
        for net in ([f"{name}[{bit}]" for bit in bits] if bits else [name]):
            drivers[net].append(("port", name, None))
    for left, right in module["aliases"]:
        if left is not None:
            drivers[left].append(("assign", right, None))
    for name, (master, pins) in module["instances"].items():
        for pin, bits in pins.items():
            if is_output(master, pin):
                for net in bits:
                    if net is not None:
                        drivers[net].append(("cell", name, pin))
    return drivers


def trace(net, module, drivers, clock_port):
    # Walk from a leaf net back towards the clock port
    instances = module["instances"]
    path = []
    gates = []
    repeaters = 0
    seen = set()
    while True:
        if net is None:
            return "untraced", f"tied to a constant after {' <- '.join(path) or 'the leaf'}", gates, repeaters, path
        if net in seen:
            return "untraced", f"loop at net {net}", gates, repeaters, path
        seen.add(net)
        found = drivers.get(net, [])
        if not found:
            return "untraced", f"net {net} is undriven", gates, repeaters, path
        if len(found) > 1:
            listed = ", ".join(f"{kind} {name}" + (f".{pin}" if pin else "") for kind, name, pin in found[:4])
            return "untraced", f"net {net} has {len(found)} drivers ({listed})", gates, repeaters, path
        kind, name, pin = found[0]
        if kind == "port":
            if name == clock_port:
                path.append(f"port {name}")
                return ("gated" if gates else "ungated"), "", gates, repeaters, path
            return "untraced", f"net {net} comes from port {name}", gates, repeaters, path
        if kind == "assign":
            path.append(f"assign {net}")
            net = name
            continue
        master, pins = instances[name]
        accepted = None
        for pattern, input_pin, output_pin in REPEATERS:
            if pattern.match(master) and pin == output_pin:
                accepted = input_pin
                repeaters += 1
                break
        if CLOCK_GATE[0].match(master) and pin == CLOCK_GATE[2]:
            accepted = CLOCK_GATE[1]
            gates.append(name)
        if accepted is None:
            return "untraced", f"net {net} is driven by {master} {name}.{pin}", gates, repeaters, path
        path.append(f"{name} ({master})")
        source = pins.get(accepted, [])
        if len(source) != 1:
            return "untraced", f"{master} {name} has no single {accepted} net", gates, repeaters, path
        net = source[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pattern", default="spare_g*_SDFH*")
    parser.add_argument("--clock-port", default="clk")
    args = parser.parse_args()

    def fail(reason):
        log(f"FAIL {reason}")
        return 1

    # Read the netlist
    log(f"reading {args.netlist}")
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        module = pick_top(Parser(text).netlist())
    except (OSError, UnicodeDecodeError) as problem:
        return fail(f"cannot read the netlist: {problem}")
    except (NetlistError, ValueError) as problem:
        return fail(f"cannot parse the netlist: {problem}")
    log(f"module {module['name']}: {len(module['instances'])} instances, {len(module['aliases'])} assigns")
    if module["ports"].get(args.clock_port) != "input":
        return fail(f"module {module['name']} has no input port {args.clock_port}")
    drivers = collect_drivers(module)

    # Find the spare flops
    flops = sorted(name for name in module["instances"] if fnmatch.fnmatchcase(name, args.pattern))
    log(f"{len(flops)} instances match {args.pattern}")
    if not flops:
        return fail(f"no spare flop matches {args.pattern}")

    # Trace each flop's clock
    counts = {"ungated": 0, "gated": 0, "untraced": 0}
    leaves = {}
    deepest = 0
    for flop in flops:
        master, pins = module["instances"][flop]
        clock = pins.get("CLK", [])
        if len(clock) != 1 or clock[0] is None:
            counts["untraced"] += 1
            log(f"untraced {flop} ({master}): no CLK net")
            continue
        leaf = clock[0]
        status, reason, gates, repeaters, path = trace(leaf, module, drivers, args.clock_port)
        counts[status] += 1
        leaves.setdefault(leaf, status)
        if status == "untraced":
            log(f"untraced {flop} leaf {leaf}: {reason}")
            continue
        deepest = max(deepest, repeaters)
        if status == "gated":
            log(f"gated {flop} leaf {leaf} gate {', '.join(gates)} ({repeaters} buffers)")
            log(f"  path {' <- '.join(path)}")

    # Summarize
    gated_leaves = sum(1 for status in leaves.values() if status == "gated")
    log(f"spare flops {len(flops)}, ungated {counts['ungated']}, gated {counts['gated']}, "
        f"untraced {counts['untraced']}")
    log(f"leaf nets {len(leaves)}, gated {gated_leaves}")
    log(f"deepest buffer count from {args.clock_port}: {deepest}")
    if counts["gated"] or counts["untraced"]:
        reasons = []
        for status in ("gated", "untraced"):
            if counts[status] == 1:
                reasons.append(f"1 spare flop is {status}")
            elif counts[status]:
                reasons.append(f"{counts[status]} spare flops are {status}")
        return fail(" and ".join(reasons))
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
