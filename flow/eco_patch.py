#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import os
import random
import re
import sys
import time
from collections import Counter


class PatchError(Exception):
    pass


# spare kinds: input pins, output pin and the function that the kind's cell must have
KIND_PINS = {
    "inv": ("A",),
    "buf": ("A",),
    "nand2": ("A", "B"),
    "nor2": ("A", "B"),
    "aoi21": ("A1", "A2", "B"),
    "oai21": ("A1", "A2", "B"),
    "xnor2": ("A", "B"),
    "ao22": ("A1", "A2", "B1", "B2"),
    "tie": (),
}
KIND_OUTPUT = {kind: "Y" for kind in KIND_PINS}
KIND_OUTPUT["tie"] = "L"
KIND_FUNCTION = {
    "inv": lambda p: 1 - p["A"],
    "buf": lambda p: p["A"],
    "nand2": lambda p: 1 - (p["A"] & p["B"]),
    "nor2": lambda p: 1 - (p["A"] | p["B"]),
    "aoi21": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B"]),
    "oai21": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B"]),
    "xnor2": lambda p: 1 - (p["A"] ^ p["B"]),
    "ao22": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
    "tie": lambda p: 0,
}
SPARE_FLOP_PINS = ("D", "CLK", "SE", "SI", "QN")
CONSTANT_NETS = ("1'b0", "1'b1")


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, exclusive())
            elif token is not None and token not in (")", "+", "|"):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise PatchError(f"cannot read liberty function {text!r}")
    return tree


def tree_variables(tree, found):
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_variables(child, found)
    return found


def tree_python(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(~{tree_python(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_python(tree[1], names)} {operator} {tree_python(tree[2], names)})"


def tree_value(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - tree_value(tree[1], values)
    left, right = tree_value(tree[1], values), tree_value(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Function:
    def __init__(self, text):
        self.text = text
        self.tree = parse_function(text)
        self.inputs = tree_variables(self.tree, [])
        names = {name: f"v{index}" for index, name in enumerate(self.inputs)}
        arguments = "".join(f", {names[name]}" for name in self.inputs)
        self.evaluate = eval(f"lambda mask{arguments}: ({tree_python(self.tree, names)}) & mask")

    def truth_table(self):
        table = 0
        for row in range(1 << len(self.inputs)):
            values = {name: (row >> index) & 1 for index, name in enumerate(self.inputs)}
            table |= tree_value(self.tree, values) << row
        return table


# liberty cells

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = set()
        self.functions = {}
        self.clock_pins = set()
        self.flop = None
        self.latch = False
        self.clock_gate = None
        self.gate_roles = {}


LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            for line in handle:
                bare = re.sub(r'"[^"]*"', '""', line)
                opens, closes = bare.count("{"), bare.count("}")
                match = LIBERTY_GROUP.match(line)
                if match and opens:
                    group, name = match.groups()
                    stack.append((group, name))
                    opens -= 1
                    if group == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, LibertyCell(name))
                    elif cell is not None and len(stack) == 3:
                        if group == "ff":
                            cell.flop = {"vars": [part.strip() for part in name.split(",")]}
                        elif group == "latch":
                            cell.latch = True
                        elif group == "bus":
                            cell.buses.add(name)
                stack.extend([("", "")] * opens)
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute and cell is not None and stack:
                    key, value = attribute.groups()
                    group, name = stack[-1]
                    if group in ("pin", "bus") and len(stack) == 3:
                        if key == "direction":
                            cell.pins[name] = value
                        elif key == "function":
                            cell.functions[name] = Function(value)
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(name)
                        elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                            cell.gate_roles[key[len("clock_gate_"):-len("_pin")]] = name
                    elif group == "ff" and len(stack) == 3 and key in ("clocked_on", "next_state"):
                        cell.flop[key] = Function(value)
                    elif group == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = value
                for _ in range(closes):
                    if stack:
                        stack.pop()
                if len(stack) < 2:
                    cell = None
    return cells


VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        if not self.cells:
            raise PatchError("no cells in the liberty files " + " ".join(paths))

    def cell(self, master):
        if master in self.cells:
            return self.cells[master]
        # the threshold flavours of a cell share its function
        if VT_SUFFIX.search(master):
            for suffix in ("R", "L", "SL"):
                other = VT_SUFFIX.sub("_ASAP7_75t_" + suffix, master)
                if other in self.cells:
                    return self.cells[other]
        return None


def follows_data(cell):
    # a register's state is the value that D had at the edge, whatever the polarity of the cell's own variable
    function = cell.flop.get("next_state")
    if function is None or "D" not in function.inputs:
        raise PatchError(f"{cell.name}: no next state from a D pin")
    assignment = {name: 0 for name in function.inputs}
    assignment["D"] = 1
    return tree_value(function.tree, assignment) == 1


def output_polarity(cell, pin):
    # True where the pin shows the state, False where it shows its complement
    function = cell.functions[pin]
    first, second = cell.flop["vars"][0], cell.flop["vars"][1]
    inner = 1 if follows_data(cell) else 0
    values = {first: inner, second: 1 - inner}
    return tree_value(function.tree, {name: values.get(name, 0) for name in function.inputs}) == 1


# gate netlists

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def constant_bits(text):
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise PatchError(f"unknown bits in the constant {text}")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()])
    width = int(width) if width else max(1, value.bit_length())
    return [CONSTANT_NETS[(value >> bit) & 1] for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = list(self.tokenize(text))
        self.position = 0
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parse()
        del self.tokens

    @staticmethod
    def tokenize(text):
        for match in VERILOG_TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                yield "name", escaped
            elif name is not None:
                yield "name", name
            elif constant is not None:
                yield "constant", constant
            elif number is not None:
                yield "number", number
            else:
                yield "symbol", symbol

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise PatchError(f"{self.path}: unexpected end")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise PatchError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    @staticmethod
    def bits(name, bit_range):
        if bit_range is None:
            return [name]
        high, low = bit_range
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take() == "}":
                    return nets
        kind = self.tokens[self.position][0]
        value = self.take()
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            raise PatchError(f"{self.path}: cannot read the expression at {value!r}")
        if self.peek() == "[":
            self.take("[")
            high = low = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return self.bits(value, (high, low))
        if value in self.ranges:
            return self.bits(value, self.ranges[value])
        return [value]

    def parse(self):
        self.take("module")
        self.take()
        if self.peek() == "(":
            while self.take() != ";":
                pass
        else:
            self.take(";")
        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                bit_range = self.read_range()
                while True:
                    name = self.take()
                    if bit_range is not None:
                        self.ranges[name] = bit_range
                    if keyword != "wire":
                        for bit in self.bits(name, bit_range):
                            self.ports[bit] = keyword
                            self.port_order.append(bit)
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise PatchError(f"{self.path}: assign of unequal widths to {left[0]}")
                self.assigns.extend(zip(left, right))
            else:
                if self.peek() == "#":
                    raise PatchError(f"{self.path}: parameters on {keyword} are not read")
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[name] = (keyword, connections)


# random patterns, biased by word: the bits of one bus or register vector share a mode in each pattern, so that
# decodes of a whole word (an address, a count) come true often enough to be seen

class Patterns:
    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.mask = (1 << width) - 1
        self.groups = {}

    def random(self, label):
        return random.Random(f"{self.seed}|{label}").getrandbits(self.width)

    def modes(self, group):
        if group not in self.groups:
            mask = self.mask
            first, second, third = (self.random(f"mode:{group}:{part}") for part in range(3))
            rest = ~first & mask
            lengths = [mask]
            for bit in range(1, 12):
                lengths.append(lengths[-1] & self.random(f"length:{group}:{bit}"))
            # half uniform, an eighth each sparse, dense, small and large
            self.groups[group] = (first, rest & second & third, rest & second & ~third, rest & ~second & third,
                                  rest & ~second & ~third & mask, lengths)
        return self.groups[group]

    def word(self, kind, name):
        bare = name.split("$")[0]
        match = re.fullmatch(r"(.*)\[(\d+)\]", bare)
        group, index = (match.group(1), int(match.group(2))) if match else (bare, 0)
        uniform, sparse, dense, small, large, lengths = self.modes(f"{kind}:{group}")
        bits = [self.random(f"bit:{kind}:{name}:{part}") for part in range(3)]
        short = bits[0] & lengths[index] if index < len(lengths) else 0
        value = (bits[0] & uniform) | (bits[0] & bits[1] & bits[2] & sparse) | ((bits[0] | bits[1] | bits[2]) & dense)
        return (value | (short & small) | (~short & large)) & self.mask


# patterns around a few anchor patterns, each input flipped with a probability of 1/4, 1/8 or 1/16, so that a
# change which random words show once or twice shows in many patterns

class AnchoredPatterns(Patterns):
    def __init__(self, width, seed, anchors):
        super().__init__(width, seed)
        self.anchors = anchors
        count = len(anchors)
        self.shares = [sum(1 << bit for bit in range(index, width, count)) for index in range(count)]
        self.flip_modes = (self.random("flip:a"), self.random("flip:b"))

    def word(self, kind, name):
        bases = {}
        for patterns, _ in self.anchors:
            if id(patterns) not in bases:
                bases[id(patterns)] = patterns.word(kind, name)
        bits = [self.random(f"flip:{kind}:{name}:{part}") for part in range(4)]
        first, second = self.flip_modes
        flip = bits[0] & bits[1] & (first | (bits[2] & (second | bits[3])))
        value = 0
        for (patterns, index), share in zip(self.anchors, self.shares):
            value |= (~flip if (bases[id(patterns)] >> index) & 1 else flip) & share
        return value & self.mask


# one netlist with its cells, ready to simulate

class Design:
    def __init__(self, netlist, library, core_clock_root, label):
        self.netlist = netlist
        self.label = label
        self.core_clock_root = core_clock_root
        self.driver = {}
        self.loads = {}
        self.cells = {}
        self.comb = set()
        self.registers = {}
        self.latches = []
        self.clock_gates = set()
        self.macros = set()
        self.paths = {}
        self.output_ports = [bit for bit in netlist.port_order if netlist.ports[bit] == "output"]
        self.input_ports = [bit for bit in netlist.port_order if netlist.ports[bit] == "input"]
        self.build(library)
        self.order = self.topological_order()
        self.clock_nets = self.find_clock_nets()

    def build(self, library):
        for name, (master, connections) in self.netlist.instances.items():
            cell = library.cell(master)
            if cell is None:
                if not any(connections.values()):
                    continue
                raise PatchError(f"{self.label}: no liberty cell {master} ({name})")
            inputs, outputs = {}, {}
            for pin, nets in connections.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise PatchError(f"{self.label}: {master} has no pin {pin} ({name})")
                if pin in cell.buses:
                    bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                elif len(nets) <= 1:
                    bits = [(pin, net) for net in nets]
                else:
                    raise PatchError(f"{self.label}: {len(nets)} nets on the pin {name}/{pin}")
                for bit_pin, net in bits:
                    if direction == "output":
                        if net in CONSTANT_NETS:
                            continue
                        if net in self.driver:
                            raise PatchError(f"{self.label}: net {net} has two drivers")
                        self.driver[net] = (name, bit_pin)
                        outputs[bit_pin] = net
                    else:
                        inputs[bit_pin] = net
                        self.loads.setdefault(net, set()).add(name)
            self.cells[name] = (cell, inputs, outputs)
            if cell.clock_gate:
                self.clock_gates.add(name)
            elif cell.flop:
                self.registers[name] = cell
            elif cell.latch:
                self.latches.append(name)
            elif any(pin not in cell.functions for pin, direction in cell.pins.items() if direction == "output"):
                self.macros.add(name)
            else:
                self.comb.add(name)
        for net, source in self.netlist.assigns:
            if net in self.driver:
                raise PatchError(f"{self.label}: net {net} has two drivers")
            self.driver[net] = ("assign", source)
        for bit in self.input_ports:
            if bit in self.driver:
                raise PatchError(f"{self.label}: input port {bit} is driven inside")
            self.driver[bit] = ("port", bit)

    def computed(self, net):
        driver = self.driver.get(net)
        while driver is not None and driver[0] == "assign":
            driver = self.driver.get(driver[1])
        return driver is not None and (driver[0] in self.comb or driver[0] in self.clock_gates)

    def topological_order(self):
        followers = {}
        for net, source in self.netlist.assigns:
            followers.setdefault(source, []).append(net)
        pending = {}
        ready = []
        for name in self.comb | self.clock_gates:
            count = sum(1 for net in set(self.cells[name][1].values()) if self.computed(net))
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            nets = list(self.cells[name][2].values())
            while nets:
                net = nets.pop()
                for follower in followers.get(net, []):
                    order.append(("assign", follower, net))
                    nets.append(follower)
                for load in self.loads.get(net, ()):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        left = [name for name, count in pending.items() if count > 0]
        if left:
            raise PatchError(f"{self.label}: a combinational loop through {left[0]}")
        self.followers = followers
        return order

    def clock_input_pins(self, name):
        cell = self.cells[name][0]
        if name in self.registers:
            return set(cell.flop["clocked_on"].inputs)
        if name in self.clock_gates:
            return {cell.gate_roles.get("clock")}
        return cell.clock_pins

    def find_clock_nets(self):
        clock_nets = set()
        pending = []
        for name in list(self.registers) + list(self.clock_gates) + list(self.macros):
            pins = self.clock_input_pins(name)
            inputs = self.cells[name][1]
            pending.extend(net for pin, net in inputs.items() if pin.split("[")[0] in pins)
        while pending:
            net = pending.pop()
            if net in clock_nets or net in CONSTANT_NETS:
                continue
            clock_nets.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == "assign":
                pending.append(driver[1])
            elif driver[0] in self.clock_gates:
                cell, inputs, _ = self.cells[driver[0]]
                pending.append(inputs[cell.gate_roles["clock"]])
            elif driver[0] in self.comb:
                pending.extend(self.cells[driver[0]][1].values())
        return clock_nets

    def simulate(self, patterns, holds):
        mask = patterns.mask
        word = patterns.word
        values = {CONSTANT_NETS[0]: 0, CONSTANT_NETS[1]: mask}
        for bit in self.input_ports:
            values[bit] = (mask if holds[bit] else 0) if bit in holds else word("port", bit)
        state = {}
        for name, cell in self.registers.items():
            state[name] = word("reg", name)
            for pin, net in self.cells[name][2].items():
                values[net] = state[name] if output_polarity(cell, pin) else ~state[name] & mask
        for name in self.latches:
            for pin, net in self.cells[name][2].items():
                values[net] = word("latch", f"{name}/{pin}")
        for name in self.macros:
            for pin, net in self.cells[name][2].items():
                values[net] = word("macro", f"{name}/{pin}")
        for net in list(self.loads) + [net for net, _ in self.netlist.assigns]:
            if net not in values and not self.computed(net):
                values[net] = self.source_value(net, values, word)
        for step in self.order:
            if isinstance(step, tuple):
                values[step[1]] = values[step[2]]
                continue
            cell, inputs, outputs = self.cells[step]
            if step in self.clock_gates:
                roles = cell.gate_roles
                values[outputs[roles["out"]]] = values[inputs[roles["clock"]]] & self.gate_enable(step, values)
                continue
            for pin, net in outputs.items():
                function = cell.functions[pin]
                values[net] = function.evaluate(mask, *[values[inputs[var]] for var in function.inputs])
        return values, state

    def source_value(self, net, values, word):
        chain = []
        while net not in values:
            driver = self.driver.get(net)
            if driver is None:
                values[net] = word("undriven", f"{self.label}:{net}")
                break
            chain.append(net)
            net = driver[1]
        for other in chain:
            values[other] = values[net]
        return values[net]

    def gate_enable(self, name, values):
        cell, inputs, _ = self.cells[name]
        roles = cell.gate_roles
        enable = values[inputs[roles["enable"]]]
        if "test" in roles and roles["test"] in inputs:
            enable |= values[inputs[roles["test"]]]
        return enable

    def next_state(self, name, values, mask):
        cell, inputs, _ = self.cells[name]
        function = cell.flop["next_state"]
        inner = function.evaluate(mask, *[values[inputs[var]] for var in function.inputs])
        return inner if follows_data(cell) else ~inner & mask

    def clock_path(self, start):
        gates = []
        net = start
        seen = set()
        while True:
            if net in self.paths:
                root, tail = self.paths[net]
                result = (root, gates + tail)
                break
            if net in seen:
                result = (("loop", net), gates)
                break
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                result = (("undriven", net), gates)
                break
            if driver[0] == "port":
                result = (("port", net), gates)
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            name = driver[0]
            if name == self.core_clock_root:
                result = (("core", name), gates)
                break
            cell, inputs, _ = self.cells[name]
            if name in self.clock_gates:
                gates.append(name)
                net = inputs[cell.gate_roles["clock"]]
                continue
            if name in self.comb and len(inputs) == 1:
                net = next(iter(inputs.values()))
                continue
            result = (("cell", name), gates)
            break
        self.paths[start] = result
        return result

    def register_clock(self, name):
        cell, inputs, _ = self.cells[name]
        return self.clock_path(inputs[cell.flop["clocked_on"].inputs[0]])


def domain_of(root):
    kind, name = root
    if kind == "core":
        return "clk_core"
    if kind == "port":
        return name
    return f"{kind} {name}"


# truth tables of up to nine inputs, factored into and, or, xor and, where none fits, a mux

class TruthTables:
    def __init__(self, count):
        self.count = count
        rows = 1 << count
        self.full = (1 << rows) - 1
        self.masks = [sum(1 << row for row in range(rows) if (row >> index) & 1) for index in range(count)]
        self.memo = {}

    def cofactor(self, table, index, value):
        mask, shift = self.masks[index], 1 << index
        if value:
            part = table & mask
            return part | (part >> shift)
        part = table & ~mask & self.full
        return part | (part << shift)

    def depends(self, table, index):
        return self.cofactor(table, index, 0) != self.cofactor(table, index, 1)

    def exists(self, table, indices):
        for index in indices:
            table = self.cofactor(table, index, 0) | self.cofactor(table, index, 1)
        return table

    def forall(self, table, indices):
        for index in indices:
            table = self.cofactor(table, index, 0) & self.cofactor(table, index, 1)
        return table

    def restrict(self, table, indices):
        for index in indices:
            table = self.cofactor(table, index, 0)
        return table

    def factor(self, table):
        if table not in self.memo:
            self.memo[table] = self.split(table)
        return self.memo[table]

    def split(self, table):
        support = [index for index in range(self.count) if self.depends(table, index)]
        if not support:
            return ("const", 1 if table == self.full else 0)
        if len(support) == 1:
            index = support[0]
            return ("var", index) if table == self.masks[index] else ("not", ("var", index))
        first, rest = support[0], support[1:]
        base = self.full if self.restrict(table, support) & 1 else 0
        for selection in range(1 << len(rest)):
            left = [first] + [index for bit, index in enumerate(rest) if (selection >> bit) & 1]
            right = [index for index in support if index not in left]
            if not right:
                continue
            outer, inner = self.exists(table, right), self.exists(table, left)
            if outer & inner == table:
                return ("and", self.factor(outer), self.factor(inner))
            outer, inner = self.forall(table, right), self.forall(table, left)
            if outer | inner == table:
                return ("or", self.factor(outer), self.factor(inner))
            outer, inner = self.restrict(table, right), self.restrict(table, left) ^ base
            if outer ^ inner == table:
                return ("xor", self.factor(outer), self.factor(inner))
        high, low = self.cofactor(table, first, 1), self.cofactor(table, first, 0)
        return ("or", ("and", ("var", first), self.factor(high)), ("and", ("not", ("var", first)), self.factor(low)))


# and/xor graph of the new logic; an edge is node * 2 + complement, and node 0 is the constant 0

class Logic:
    def __init__(self):
        self.nodes = [("const",)]
        self.hashed = {}
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.nodes.append(("leaf", key))
            self.leaves[key] = len(self.nodes) - 1
        return self.leaves[key] * 2

    def node(self, key):
        if key not in self.hashed:
            self.nodes.append(key)
            self.hashed[key] = len(self.nodes) - 1
        return self.hashed[key] * 2

    def conjunction(self, left, right):
        left, right = min(left, right), max(left, right)
        if left == 0:
            return 0
        if left == 1 or left == right:
            return right if left == 1 else left
        if left ^ 1 == right:
            return 0
        return self.node(("and", left, right))

    def exclusive(self, left, right):
        complement = (left & 1) ^ (right & 1)
        left, right = min(left, right) & ~1, max(left, right) & ~1
        if left == 0:
            return right ^ complement
        if left == right:
            return complement
        return self.node(("xor", left, right)) ^ complement

    def disjunction(self, left, right):
        return self.conjunction(left ^ 1, right ^ 1) ^ 1

    def build(self, tree, edges):
        kind = tree[0]
        if kind == "var":
            return edges[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], edges) ^ 1
        left, right = self.build(tree[1], edges), self.build(tree[2], edges)
        if kind == "and":
            return self.conjunction(left, right)
        if kind == "or":
            return self.disjunction(left, right)
        return self.exclusive(left, right)


# cover of the graph by spare kinds, with the least gates for each node and polarity (0 its value, 1 its complement)

INFINITE = float("inf")


class Mapper:
    def __init__(self, logic, leaf_nets, names):
        self.logic = logic
        self.leaf_nets = leaf_nets
        self.names = names
        self.cost = {}
        self.choice = {}
        self.cells = []
        self.emitted = {}

    def edge_cost(self, edge, polarity):
        return self.node_cost(edge >> 1, polarity ^ (edge & 1))

    def node_cost(self, node, polarity):
        if (node, polarity) not in self.cost:
            self.solve(node)
        return self.cost[(node, polarity)]

    def inner_and(self, edge):
        entry = self.logic.nodes[edge >> 1]
        return entry[1:] if edge & 1 and entry[0] == "and" else None

    def solve(self, root):
        pending = [root]
        while pending:
            node = pending[-1]
            if (node, 0) in self.cost:
                pending.pop()
                continue
            entry = self.logic.nodes[node]
            needed = []
            if entry[0] in ("and", "xor"):
                for edge in entry[1:]:
                    needed.append(edge >> 1)
                    if self.logic.nodes[edge >> 1][0] == "and":
                        needed.extend(inner >> 1 for inner in self.logic.nodes[edge >> 1][1:])
            missing = [other for other in needed if (other, 0) not in self.cost]
            if missing:
                pending.extend(missing)
                continue
            pending.pop()
            for polarity in (0, 1):
                found = self.options(node, polarity)
                best = min(found, key=lambda option: option[0]) if found else (INFINITE, None)
                self.cost[(node, polarity)], self.choice[(node, polarity)] = best
            for polarity in (0, 1):
                if self.cost[(node, 1 - polarity)] + 1 < self.cost[(node, polarity)]:
                    self.cost[(node, polarity)] = self.cost[(node, 1 - polarity)] + 1
                    self.choice[(node, polarity)] = ("inverter",)

    def options(self, node, polarity):
        entry = self.logic.nodes[node]
        kind = entry[0]
        if kind == "const":
            return [(1, ("tie",))] if polarity == 0 else []
        if kind == "leaf":
            return [(0, ("leaf",))] if self.leaf_nets[entry[1]][polarity] is not None else []
        cost = self.edge_cost
        left, right = entry[1], entry[2]
        found = []
        if kind == "xor":
            for first in (0, 1):
                second = first ^ polarity ^ 1
                found.append((1 + cost(left, first) + cost(right, second), ("xnor2", (left, first), (right, second))))
            return found
        if polarity == 0:
            found.append((1 + cost(left, 1) + cost(right, 1), ("nor2", (left, 1), (right, 1))))
            for inner, other in ((left, right), (right, left)):
                pair = self.inner_and(inner)
                if pair:
                    total = 1 + cost(pair[0], 0) + cost(pair[1], 0) + cost(other, 1)
                    found.append((total, ("aoi21", (pair[0], 0), (pair[1], 0), (other, 1))))
        else:
            found.append((1 + cost(left, 0) + cost(right, 0), ("nand2", (left, 0), (right, 0))))
            for inner, other in ((left, right), (right, left)):
                pair = self.inner_and(inner)
                if pair:
                    total = 1 + cost(pair[0], 1) + cost(pair[1], 1) + cost(other, 0)
                    found.append((total, ("oai21", (pair[0], 1), (pair[1], 1), (other, 0))))
            first, second = self.inner_and(left), self.inner_and(right)
            if first and second:
                edges = first + second
                total = 1 + sum(cost(edge, 0) for edge in edges)
                found.append((total, ("ao22",) + tuple((edge, 0) for edge in edges)))
            # an or of two, or of an and and one more, on an ao22 with a pair of pins joined
            for inner, other in ((left, right), (right, left)):
                pair = self.inner_and(inner)
                if pair:
                    total = 1 + cost(pair[0], 0) + cost(pair[1], 0) + cost(other, 1)
                    found.append((total, ("ao22", (pair[0], 0), (pair[1], 0), (other, 1), (other, 1))))
            total = 1 + cost(left, 1) + cost(right, 1)
            found.append((total, ("ao22", (left, 1), (left, 1), (right, 1), (right, 1))))
        return found

    def add_cell(self, kind, inputs):
        output = self.names.net()
        pins = dict(zip(KIND_PINS[kind], inputs))
        pins[KIND_OUTPUT[kind]] = output
        self.cells.append({"name": f"eco_cell_{len(self.cells)}", "kind": kind, "pins": pins})
        return output

    def emit_edge(self, edge, polarity=0):
        return self.emit(edge >> 1, polarity ^ (edge & 1))

    def emit(self, node, polarity):
        key = (node, polarity)
        if key in self.emitted:
            return self.emitted[key]
        if self.node_cost(node, polarity) == INFINITE:
            raise PatchError("no cover by spare kinds for a node of the new logic")
        choice = self.choice[key]
        if choice[0] == "leaf":
            net = self.leaf_nets[self.logic.nodes[node][1]][polarity]
        elif choice[0] == "tie":
            net = self.add_cell("tie", [])
        elif choice[0] == "inverter":
            net = self.add_cell("inv", [self.emit(node, 1 - polarity)])
        else:
            net = self.add_cell(choice[0], [self.emit_edge(edge, edge_polarity) for edge, edge_polarity in choice[1:]])
        self.emitted[key] = net
        return net


class NetNames:
    def __init__(self):
        self.count = 0

    def net(self):
        self.count += 1
        return f"eco_net_{self.count - 1}"


# the comparison

def popcount(value):
    return bin(value).count("1")


def read_spare_mix(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*set\s+spare_mix\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise PatchError(f"{path} sets no spare_mix")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def check_spare_cells(library, mix):
    for kind, pins in KIND_PINS.items():
        master = mix.get(kind)
        cell = library.cell(master) if master else None
        if cell is None:
            raise PatchError(f"spare kind {kind}: no liberty cell {master}")
        output = KIND_OUTPUT[kind]
        if output not in cell.functions or set(cell.functions[output].inputs) != set(pins):
            raise PatchError(f"spare kind {kind}: {master} has not the pins {' '.join(pins + (output,))}")
        function = cell.functions[output]
        for row in range(1 << len(pins)):
            values = {pin: (row >> index) & 1 for index, pin in enumerate(pins)}
            if tree_value(function.tree, values) != KIND_FUNCTION[kind](values):
                raise PatchError(f"spare kind {kind}: {master} has another function")
    flop = library.cell(mix.get("flop", ""))
    if flop is None or not flop.flop or not set(SPARE_FLOP_PINS) <= set(flop.pins) or "QN" not in flop.functions \
            or output_polarity(flop, "QN"):
        raise PatchError(f"spare kind flop: {mix.get('flop')} is no scan flop with D, SE, SI and an inverted QN")
    return {kind: library.cell(mix[kind]) for kind in KIND_PINS}


def read_limits(islands, items):
    limits = {}
    if islands:
        with open(islands) as handle:
            entries = json.load(handle)["islands"]
        limits = {kind: len(entries) for kind in KIND_PINS}
        # each island lists one clock domain for each of its spare flops
        domains = [domain for entry in entries for domain in entry["domains"]]
        limits["flop"] = len(domains)
        for domain, count in Counter(domains).items():
            limits["flop:" + domain] = count
    for item in items:
        kind, _, count = item.partition("=")
        if not count.isdigit() or (kind not in KIND_PINS and kind != "flop" and not kind.startswith("flop:")):
            raise PatchError(f"--limit {item}: expected KIND=COUNT or flop:DOMAIN=COUNT")
        limits[kind] = int(count)
    return limits


class Patcher:
    def __init__(self, args):
        self.args = args
        self.started = time.time()

    def run(self):
        args = self.args
        if os.path.exists(args.out):
            os.remove(args.out)
        library = Library(args.liberty)
        self.spare_cells = check_spare_cells(library, read_spare_mix(args.settings))
        self.limits = read_limits(args.islands, args.limit)
        self.domains = sorted(key.split(":", 1)[1] for key in self.limits if key.startswith("flop:"))
        self.routed = Design(Netlist(args.routed), library, args.core_clock_root, "routed")
        self.patched = Design(Netlist(args.patched), library, args.core_clock_root, "patched")
        self.check_shapes()
        self.holds = {}
        for item in args.hold:
            port, _, value = item.partition("=")
            if port not in self.routed.netlist.ports or value not in ("0", "1"):
                raise PatchError(f"--hold {item}: expected an input port and 0 or 1")
            self.holds[port] = int(value)

        width = args.patterns
        self.width, self.mask = width, (1 << width) - 1
        self.sets = [self.simulate(Patterns(width, seed)) for seed in (args.seed, args.seed + 7919)]
        self.compare()
        self.anchor()

        blocked = set()
        for _ in range(args.attempts):
            failed = self.build(blocked)
            if not failed:
                break
            blocked |= failed
        else:
            raise PatchError(f"matches still fail the second patterns after {args.attempts} attempts")
        self.verify()
        self.check_limits()
        self.write()
        self.summary()

    def simulate(self, patterns):
        routed_values, routed_state = self.routed.simulate(patterns, self.holds)
        patched_values, patched_state = self.patched.simulate(patterns, self.holds)
        return {"patterns": patterns, "routed": routed_values, "patched": patched_values,
                "routed_state": routed_state, "patched_state": patched_state}

    def anchor(self):
        # each set gets patterns around the first pattern of its own that shows each change
        self.anchored = 0
        keys = [key for key in self.changed if key not in self.structural][:self.args.anchors]
        if not keys:
            return
        anchors = [[], []]
        for key in keys:
            differences = [self.difference(key, entry) for entry in self.sets]
            for index in (0, 1):
                owner = index if differences[index] else 1 - index
                difference = differences[owner]
                anchors[index].append((self.sets[owner]["patterns"], (difference & -difference).bit_length() - 1))
        width = self.width
        joined = []
        for index, entry in enumerate(self.sets):
            extra = self.simulate(AnchoredPatterns(width, self.args.seed + 104729 * (index + 1), anchors[index]))
            joined.append({"patterns": entry["patterns"], **{part: {name: value | (extra[part][name] << width)
                                                                    for name, value in entry[part].items()}
                                                             for part in ("routed", "patched", "routed_state", "patched_state")}})
        self.sets = joined
        self.width, self.mask = 2 * width, (1 << (2 * width)) - 1
        self.anchored = len(keys)
        self.compare()

    def difference(self, key, entry):
        routed, patched = entry["routed_ends"][key], entry["patched_ends"][key]
        if key[0] == "reg":
            return self.effective(routed) ^ self.effective(patched)
        return routed["value"] ^ patched["value"]

    def check_shapes(self):
        routed, patched = self.routed, self.patched
        for bit, direction in patched.netlist.ports.items():
            if routed.netlist.ports.get(bit) != direction:
                raise PatchError(f"port {bit} of the patched netlist is not a routed {direction}")
        for name in patched.macros:
            if name not in routed.macros or patched.cells[name][0].name != routed.cells[name][0].name:
                raise PatchError(f"macro {name} of the patched netlist is not in the routed one")

    # endpoints: register next states (behind their clock gates), outputs and macro inputs

    def endpoints(self, design, values, state):
        mask = self.mask
        result = {}
        for name in design.registers:
            root, gates = design.register_clock(name)
            enable = mask
            for gate in gates:
                enable &= design.gate_enable(gate, values)
            result[("reg", name)] = {"next": design.next_state(name, values, mask), "enable": enable,
                                     "domain": domain_of(root), "gates": gates, "state": state[name]}
        for bit in design.output_ports:
            if not any(fnmatch.fnmatchcase(bit, pattern) for pattern in self.args.inserted):
                result[("out", bit)] = {"value": values.get(bit, 0)}
        for name in design.macros:
            clock_pins = design.clock_input_pins(name)
            for pin, net in design.cells[name][1].items():
                if pin.split("[")[0] not in clock_pins:
                    result[("macro", name, pin)] = {"value": values[net]}
        return result

    def effective(self, entry):
        return (entry["enable"] & entry["next"]) | (~entry["enable"] & entry["state"] & self.mask)

    def differs(self, key, patched, routed):
        if key[0] != "reg":
            return patched["value"] != routed["value"]
        if patched["domain"] != routed["domain"]:
            raise PatchError(f"register {key[1]} moves from clock {routed['domain']} to {patched['domain']}")
        if self.effective(patched) == self.effective(routed):
            return False
        if patched["enable"] != routed["enable"]:
            raise PatchError(f"register {key[1]}: the change needs a changed clock gate enable, which spares cannot give")
        return True

    def compare(self):
        for entry in self.sets:
            entry["routed_ends"] = self.endpoints(self.routed, entry["routed"], entry["routed_state"])
            entry["patched_ends"] = self.endpoints(self.patched, entry["patched"], entry["patched_state"])
        first, second = self.sets
        self.changed, self.new, self.second_only = [], [], []
        for key, value in first["patched_ends"].items():
            if key not in first["routed_ends"]:
                if key[0] != "reg":
                    raise PatchError(f"{key[0]} endpoint {'/'.join(key[1:])} is not in the routed netlist")
                self.new.append(key[1])
                continue
            changed = self.differs(key, value, first["routed_ends"][key])
            again = self.differs(key, second["patched_ends"][key], second["routed_ends"][key])
            if again and not changed:
                self.second_only.append(key)
            if changed or again:
                self.changed.append(key)
        # an endpoint that a new register reaches has changed, even where the patterns missed the difference
        self.structural = []
        for key in self.new_fanout():
            if key in first["routed_ends"] and key not in self.changed:
                self.structural.append(key)
                self.changed.append(key)
        spare = re.compile(self.args.spare_pattern)
        self.removed = [key[1] for key in first["routed_ends"]
                        if key[0] == "reg" and key not in first["patched_ends"] and not spare.match(key[1])]
        for name in self.new:
            domain = first["patched_ends"][("reg", name)]["domain"]
            if domain not in self.domains:
                raise PatchError(f"new register {name}: its clock {domain} is no spare flop domain "
                                 f"({', '.join(self.domains) or 'none given'})")
            self.check_register(self.patched, name, first["patched"])
        for key in self.changed:
            if key[0] == "reg":
                self.check_register(self.patched, key[1], first["patched"])
                self.check_register(self.routed, key[1], first["routed"])

    def new_fanout(self):
        patched = self.patched
        reached = set()
        pending = [net for name in self.new for net in patched.cells[name][2].values()]
        seen = self.new_cone = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if patched.netlist.ports.get(net) == "output":
                reached.add(("out", net))
            pending.extend(patched.followers.get(net, []))
            for load in patched.loads.get(net, ()):
                cell, inputs, outputs = patched.cells[load]
                if load in patched.comb:
                    pending.extend(outputs.values())
                elif load in patched.registers:
                    reached.add(("reg", load))
                elif load in patched.macros:
                    reached.update(("macro", load, pin) for pin, other in inputs.items() if other == net)
                elif load in patched.clock_gates:
                    raise PatchError(f"a new register reaches the enable of the clock gate {load}, "
                                     "which spares cannot change")
        return sorted(reached)

    def check_register(self, design, name, values):
        # the patch drives a register's D pin, so its next state must be D in functional mode
        inputs = design.cells[name][1]
        if design.next_state(name, values, self.mask) != values[inputs["D"]]:
            raise PatchError(f"register {name} of the {design.label} netlist: its next state is not its D pin "
                             "in functional mode")

    # routed nets by signature under the first patterns

    def index_routed(self):
        routed, width = self.routed, self.width
        weak = max(self.args.weak_floor, width // self.args.weak_fraction)
        outputs = set(routed.output_ports)
        index = {}
        for net, value in self.sets[0]["routed"].items():
            if net in CONSTANT_NETS or net in routed.clock_nets or net in outputs:
                continue
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "assign":
                continue
            ones = popcount(value)
            if ones < weak or width - ones < weak:
                continue
            rank = self.net_rank(net, driver)
            if value not in index or rank < index[value][0]:
                index[value] = (rank, net)
        self.weak = weak
        return index

    def net_rank(self, net, driver):
        # nets of the logic itself before buffered copies, and a port's buffered net before the port
        if driver[0] == "port":
            return (2, 0, net)
        cell = self.routed.cells[driver[0]][0]
        function = cell.functions.get(driver[1])
        buffer = function is not None and function.tree[0] == "var"
        return (1 if buffer else 0, len(net), net)

    # the new logic, cut at matched nets, register outputs and ports

    def build(self, blocked):
        self.index = self.index_routed()
        self.blocked = blocked
        self.logic = Logic()
        self.leaf_nets = {}
        self.matches = {}
        self.enable_matches = {}
        self.memo = {}
        self.tables = {}
        self.names = NetNames()
        self.flop_nets = {name: self.names.net() for name in self.new}
        first = self.sets[0]

        targets = []
        self.resubstituted = []
        for key in self.changed:
            if key[0] == "reg":
                edge = self.edge(self.patched.cells[key[1]][1]["D"])
                edge = self.resubstitute(key, edge, self.routed.cells[key[1]][1]["D"])
            elif key[0] == "out":
                edge = self.edge(key[1])
            else:
                edge = self.edge(self.patched.cells[key[1]][1][key[2]])
                edge = self.resubstitute(key, edge, self.routed.cells[key[1]][1][key[2]])
            targets.append((key, edge))
        for name in self.new:
            data = self.edge(self.patched.cells[name][1]["D"])
            gates = first["patched_ends"][("reg", name)]["gates"]
            if gates:
                # the spare flop runs on its domain's root clock, so the gate's enable is taken into its D
                enable = 1
                for gate in gates:
                    pair = self.lookup(self.patched.gate_enable(gate, first["patched"]), ("enable", gate))
                    if pair == [None, None]:
                        raise PatchError(f"new register {name}: its clock gate {gate} needs a new enable, "
                                         "which spares cannot give")
                    self.leaf_nets[("enable", gate)] = tuple(pair)
                    self.enable_matches[gate] = pair
                    enable = self.logic.conjunction(enable, self.logic.leaf(("enable", gate)))
                state = self.flop_leaf(name)
                data = self.logic.disjunction(self.logic.conjunction(enable, data),
                                              self.logic.conjunction(enable ^ 1, state))
            targets.append((("new", name), data))
        self.targets = targets

        failed = set()
        second = self.sets[1]
        confirmations = [(net, second["patched"][net], pair) for net, pair in self.matches.items()]
        confirmations += [(("enable", gate), self.patched.gate_enable(gate, second["patched"]), pair)
                          for gate, pair in self.enable_matches.items()]
        for key, value, pair in confirmations:
            for polarity, routed_net in enumerate(pair):
                if routed_net is None:
                    continue
                expected = value if polarity == 0 else ~value & self.mask
                if second["routed"][routed_net] != expected:
                    failed.add((key, routed_net, polarity))
        if failed:
            print(f"{len(failed)} matches fail the second patterns, such as {sorted(map(str, failed))[0]}: cut again")
        return failed

    # a changed pin often differs from its old net only where the change applies, so the old net or-ed, and-ed or
    # xor-ed with a cube or clause of the cone's cut nets can take far fewer cells than the cone. The cover is fitted
    # under the first patterns and kept only where the second patterns agree with it.

    def resubstitute(self, key, cone, old_net):
        first, second = self.sets
        if key in self.structural:
            return cone
        ends = [entry["patched_ends"][key] for entry in self.sets]
        values = ["next", "enable"] if key[0] == "reg" else ["value", None]
        target, care = ends[0][values[0]], ends[0][values[1]] if values[1] else self.mask
        old = first["routed"][old_net]
        rises, falls = target & ~old & care, ~target & old & care
        forms = []
        if not falls:
            forms.append(("or", rises, ~target & care & self.mask))
        if not rises:
            forms.append(("and", target & care, falls))
        forms.append(("xor", rises | falls, ~(rises | falls) & care & self.mask))
        literals = []
        for leaf in self.cone_leaves(cone):
            value = self.leaf_value(leaf, first)
            edge = self.logic.leaf(leaf)
            literals += [(value, edge, leaf, 0), (~value & self.mask, edge ^ 1, leaf, 1)]
        old_key = ("old", key)
        self.leaf_nets[old_key] = (old_net, None)
        old_edge = self.logic.leaf(old_key)
        mapper = Mapper(self.logic, self.leaf_nets, NetNames())
        best, best_cost = cone, mapper.edge_cost(cone, 0)
        for form, onset, offset in forms:
            if min(popcount(onset), popcount(offset)) < self.args.evidence:
                continue
            for shape in ("cube", "clause"):
                chosen = self.cover(literals, onset, offset, shape)
                if chosen is None:
                    continue
                edge, held = (1, self.mask) if shape == "cube" else (0, 0)
                for _, literal, leaf, polarity in chosen:
                    value = self.leaf_value(leaf, second)
                    value = ~value & self.mask if polarity else value
                    if shape == "cube":
                        edge, held = self.logic.conjunction(edge, literal), held & value
                    else:
                        edge, held = self.logic.disjunction(edge, literal), held | value
                old_second = second["routed"][old_net]
                result = {"or": old_second | held, "and": old_second & held, "xor": old_second ^ held}[form]
                expected = ends[1][values[0]]
                if (result ^ expected) & (ends[1][values[1]] if values[1] else self.mask):
                    continue
                edge = {"or": self.logic.disjunction, "and": self.logic.conjunction,
                        "xor": self.logic.exclusive}[form](old_edge, edge)
                cost = mapper.edge_cost(edge, 0)
                if cost < best_cost:
                    best, best_cost = edge, cost
        if best != cone:
            self.resubstituted.append(key)
        return best

    @staticmethod
    def cover(literals, onset, offset, shape, most=4):
        chosen = []
        if shape == "cube":
            usable = [literal for literal in literals if literal[0] & onset == onset]
            left = offset
            while left:
                best = max(usable, key=lambda literal: popcount(left & ~literal[0]), default=None)
                if best is None or not left & ~best[0] or len(chosen) == most:
                    return None
                chosen.append(best)
                left &= best[0]
            return chosen
        usable = [literal for literal in literals if not literal[0] & offset]
        left = onset
        while left:
            best = max(usable, key=lambda literal: popcount(left & literal[0]), default=None)
            if best is None or not left & best[0] or len(chosen) == most:
                return None
            chosen.append(best)
            left &= ~best[0]
        return chosen

    def cone_leaves(self, edge):
        leaves, pending, seen = [], [edge >> 1], set()
        while pending:
            node = pending.pop()
            if node in seen:
                continue
            seen.add(node)
            entry = self.logic.nodes[node]
            if entry[0] == "leaf":
                leaves.append(entry[1])
            elif entry[0] in ("and", "xor"):
                pending.extend(other >> 1 for other in entry[1:])
        return leaves

    def leaf_value(self, leaf, entry):
        kind, name = leaf
        if kind == "net":
            return entry["patched"][name]
        if kind == "flop":
            return entry["patched_state"][name]
        return self.patched.gate_enable(name, entry["patched"])

    def flop_leaf(self, name):
        key = ("flop", name)
        # the spare's QN carries the complement of the state
        self.leaf_nets[key] = (None, self.flop_nets[name])
        return self.logic.leaf(key)

    def match(self, net):
        return self.lookup(self.sets[0]["patched"][net], net)

    def lookup(self, value, key):
        pair = [None, None]
        for polarity, signature in ((0, value), (1, ~value & self.mask)):
            entry = self.index.get(signature)
            if entry is not None and (key, entry[1], polarity) not in self.blocked:
                pair[polarity] = entry[1]
        return pair

    def edge(self, net):
        patched, memo = self.patched, self.memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in CONSTANT_NETS:
                memo[current] = CONSTANT_NETS.index(current)
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if driver is None:
                raise PatchError(f"net {current} of the new logic has no driver in the patched netlist")
            if driver[0] in self.flop_nets:
                cell = patched.cells[driver[0]][0]
                memo[current] = self.flop_leaf(driver[0]) ^ (0 if output_polarity(cell, driver[1]) else 1)
                stack.pop()
                continue
            # a net that a new register reaches has no routed twin, whatever the patterns say
            pair = [None, None] if current in self.new_cone else self.match(current)
            if pair != [None, None]:
                self.leaf_nets[("net", current)] = tuple(pair)
                self.matches[current] = pair
                memo[current] = self.logic.leaf(("net", current))
                stack.pop()
                continue
            if driver[0] == "port":
                # held ports have no signature of their own, so they are taken by name
                if current not in self.routed.netlist.ports:
                    raise PatchError(f"port {current} is not in the routed netlist")
                self.leaf_nets[("net", current)] = (current, None)
                memo[current] = self.logic.leaf(("net", current))
                stack.pop()
                continue
            if driver[0] == "assign":
                if driver[1] in memo:
                    memo[current] = memo[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            name = driver[0]
            if name not in patched.comb:
                raise PatchError(f"net {current} of the new logic comes from {name}, which has no routed twin")
            cell, inputs, _ = patched.cells[name]
            function = cell.functions[driver[1]]
            waiting = [inputs[pin] for pin in function.inputs if inputs[pin] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            count = len(function.inputs)
            tables = self.tables.setdefault(count, TruthTables(count))
            tree = tables.factor(function.truth_table())
            memo[current] = self.logic.build(tree, [memo[inputs[pin]] for pin in function.inputs])
        return memo[net]

    # spare cells, rewires and their check under the second patterns

    def verify(self):
        routed = self.routed
        self.mapper = Mapper(self.logic, self.leaf_nets, self.names)
        self.rewires, self.removed_loads, self.flops = [], [], []
        checks = []
        for key, edge in self.targets:
            inverted = key[0] == "out" and self.port_driver(key[1])[2]
            net = self.mapper.emit_edge(edge, 1 if inverted else 0)
            checks.append((key, net, inverted))
            if key[0] == "new":
                domain = self.sets[0]["patched_ends"][("reg", key[1])]["domain"]
                self.flops.append({"name": key[1], "kind": "flop", "domain": domain,
                                   "pins": {"D": net, "QN": self.flop_nets[key[1]]}})
                continue
            if key[0] == "reg":
                instance, pin = key[1], "D"
            elif key[0] == "out":
                instance, pin, _ = self.port_driver(key[1])
            else:
                instance, pin = key[1], key[2]
            self.rewires.append({"inst": instance, "pin": pin, "net": net})
            self.removed_loads.append({"inst": instance, "pin": pin, "net": routed.cells[instance][1][pin]})

        second = self.sets[1]
        mask = self.mask
        values = dict(second["routed"])
        for name, net in self.flop_nets.items():
            values[net] = ~second["patched_state"][name] & mask
        for cell in self.mapper.cells:
            output = KIND_OUTPUT[cell["kind"]]
            function = self.spare_cells[cell["kind"]].functions[output]
            pins = cell["pins"]
            values[pins[output]] = function.evaluate(mask, *[values[pins[pin]] for pin in function.inputs])
        ends = second["patched_ends"]
        for key, net, inverted in checks:
            care = mask
            if key[0] == "reg":
                # a gated register takes its D only under the enable
                expected, care = ends[key]["next"], ends[key]["enable"]
            elif key[0] == "new":
                expected = self.effective(ends[("reg", key[1])])
            else:
                expected = ends[key]["value"]
            if inverted:
                expected = ~expected & mask
            if (values[net] ^ expected) & care:
                raise PatchError(f"the spare cover of {'/'.join(key[1:])} differs from the patched netlist "
                                 "under the second patterns")
        self.verified = len(checks)

    def port_driver(self, port):
        routed = self.routed
        driver = routed.driver.get(port)
        if driver is None or driver[0] in ("port", "assign") or driver[0] not in routed.comb:
            raise PatchError(f"output {port} is not driven by a cell of the routed netlist")
        cell, inputs, _ = routed.cells[driver[0]]
        function = cell.functions[driver[1]]
        if len(function.inputs) != 1:
            raise PatchError(f"output {port} is driven by {driver[0]}, no buffer or inverter, so it cannot be rewired")
        return driver[0], function.inputs[0], function.tree[0] != "var"

    def check_limits(self):
        needs = Counter(cell["kind"] for cell in self.mapper.cells)
        needs["flop"] = len(self.flops)
        for flop in self.flops:
            needs["flop:" + flop["domain"]] += 1
        for kind, count in sorted(needs.items()):
            if kind in self.limits and count > self.limits[kind]:
                what = f"flops on {kind[5:]}" if kind.startswith("flop:") else "flops" if kind == "flop" else f"{kind} cells"
                raise PatchError(f"the patch needs {count} spare {what}, more than the {self.limits[kind]} asked for")
        self.needs = needs

    def write(self):
        patch = {"cells": self.mapper.cells, "flops": self.flops, "rewire": self.rewires,
                 "removed_loads": self.removed_loads}
        folder = os.path.dirname(self.args.out)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(self.args.out + ".new", "w") as handle:
            json.dump(patch, handle, indent=1)
            handle.write("\n")
        os.replace(self.args.out + ".new", self.args.out)

    def summary(self):
        used = set()
        for cell in self.mapper.cells:
            used.update(net for net in cell["pins"].values() if not net.startswith("eco_net_"))
        used.update(rewire["net"] for rewire in self.rewires if not rewire["net"].startswith("eco_net_"))
        registers = [key[1] for key in self.changed if key[0] == "reg"]
        others = ["/".join(key[1:]) for key in self.changed if key[0] != "reg"]
        kinds = Counter(cell["kind"] for cell in self.mapper.cells)
        anchored = f", each joined by {self.args.patterns} around {self.anchored} changes" if self.anchored else ""
        print(f"patterns: two independent sets of {self.args.patterns} random patterns (seeds {self.sets[0]['patterns'].seed} "
              f"and {self.sets[1]['patterns'].seed}){anchored}; {', '.join(f'{port} = {value}' for port, value in self.holds.items())}")
        print(f"routed netlist: {len(self.routed.cells)} cells, {len(self.routed.registers)} registers; "
              f"patched netlist: {len(self.patched.cells)} cells, {len(self.patched.registers)} registers")
        print(f"changed registers ({len(registers)}): {' '.join(registers) or 'none'}")
        if others:
            print(f"changed outputs and macro pins ({len(others)}): {' '.join(others)}")
        if self.second_only:
            print(f"changes seen only under the second patterns: {len(self.second_only)}")
        if self.resubstituted:
            print(f"built on their old nets: {' '.join('/'.join(key[1:]) for key in self.resubstituted)}")
        if self.structural:
            print(f"endpoints taken as changed because a new register reaches them, with equal signatures: "
                  f"{' '.join('/'.join(key[1:]) for key in self.structural)}")
        for flop in self.flops:
            print(f"new register {flop['name']} on {flop['domain']}")
        if self.removed:
            print(f"registers only in the routed netlist, left in place ({len(self.removed)}): {' '.join(self.removed[:20])}"
                  + (" ..." if len(self.removed) > 20 else ""))
        print(f"patch cells: {sum(kinds.values())} ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())) or 'none'}), "
              f"flops: {len(self.flops)}")
        print(f"routed nets used ({len(used)}): {' '.join(sorted(used))}")
        confirmed = sum(1 for pair in list(self.matches.values()) + list(self.enable_matches.values()) for net in pair if net)
        print(f"second patterns: all {confirmed} matches of the cut hold, and every rewired pin and new flop "
              f"({self.verified}) equals the patched netlist")
        print(f"nets with fewer than {self.weak} ones or zeros are never cut points; wall {time.time() - self.started:.1f} s")
        print(f"wrote {self.args.out}")


def main():
    parser = argparse.ArgumentParser(description="Patch netlist in spare kinds, from the routed netlist and the "
                                                 "synthesis netlist of the changed RTL.")
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="liberty files for the cell functions")
    parser.add_argument("--settings", required=True, help="flow settings that set spare_mix")
    parser.add_argument("--islands", help="spare islands (json), each with one spare of every kind")
    parser.add_argument("--limit", action="append", default=[], help="KIND=COUNT or flop:DOMAIN=COUNT, over the islands")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE in functional mode "
                                                                     "(default scan_en=0 and test_mode=0)")
    parser.add_argument("--inserted", action="append", default=[],
                        help="outputs that layout added or rewired, not compared (default scan_out*)")
    parser.add_argument("--core-clock-root", default="u_clock_mux.u_core_clock_or", help="instance that drives clk_core")
    parser.add_argument("--spare-pattern", default=r"spare_\d+_", help="names of spares in the routed netlist")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns in each of the two sets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--weak-fraction", type=int, default=256,
                        help="a net whose rarer value shows in fewer than patterns / this is never a cut point")
    parser.add_argument("--weak-floor", type=int, default=64,
                        help="nor where it shows in fewer than this many patterns")
    parser.add_argument("--evidence", type=int, default=32,
                        help="patterns that must show a change, and as many that must not, before a pin is built on its old net")
    parser.add_argument("--anchors", type=int, default=16, help="changed endpoints that get patterns around them")
    parser.add_argument("--attempts", type=int, default=8)
    parser.add_argument("--out", required=True, help="patch (json)")
    args = parser.parse_args()
    if not args.hold:
        args.hold = ["scan_en=0", "test_mode=0"]
    if not args.inserted:
        args.inserted = ["scan_out*"]
    sys.setrecursionlimit(100000)
    try:
        Patcher(args).run()
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
