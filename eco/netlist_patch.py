#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import hashlib
import os
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "TIEHI", "TIELO")
BUFFERS = ("BUF", "HB")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def kind_of(master):
    match = re.fullmatch(r"([A-Z0-9]+?)(x\w+)?_ASAP7_75t_(R|L|SL)", master)
    return match.group(1) if match else master


def read_directions(lef_dir):
    directions = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(lib_dir):
    """Output functions of the slow corner's cells, as Python expressions over the input pins."""
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", expression)
                    functions.setdefault(cell, {})[pin] = expression
    return functions


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:]
        self.inputs, self.outputs = [], []
        for direction, high, low, names in PORT_DECLARATION.findall(body):
            for name in names.split(","):
                name = plain(name)
                bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(high), int(low) - 1, -1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in directions:
                raise SystemExit(f"{path}: no LEF view of {master}")
            name = plain(name)
            connections = {}
            for pin, nets in PIN.findall(pins):
                if nets.startswith("{"):
                    bits = [plain(net) for net in nets[1:-1].split(",")]
                    width = len(bits)
                    for index, net in enumerate(bits):
                        connections[f"{pin}[{width - 1 - index}]"] = net
                elif nets:
                    connections[pin] = plain(nets)
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if directions[master].get(base) == "output":
                    if net in self.driver:
                        raise SystemExit(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions

    def master(self, name):
        return self.instances[name][0]

    def boundary(self, name):
        master = self.master(name)
        return master.startswith(SEQUENTIAL) or not master.endswith(("_R", "_L", "_SL"))

    def output_pins(self, name):
        master, connections = self.instances[name]
        return [pin for pin in connections
                if self.directions[master].get(re.sub(r"\[\d+\]$", "", pin)) == "output"]

    def input_pins(self, name):
        master, connections = self.instances[name]
        return [pin for pin in connections
                if self.directions[master].get(re.sub(r"\[\d+\]$", "", pin)) != "output"]


class Keys:
    """Structural keys shared by both netlists, as small integers."""

    def __init__(self):
        self.table = {}

    def intern(self, item):
        return self.table.setdefault(item, len(self.table))

    def of_netlist(self, netlist):
        keys = {}

        def key(net):
            if net in keys:
                return keys[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in keys:
                    stack.pop()
                    continue
                if re.fullmatch(r"\d+'b[01]", current):
                    keys[current] = self.intern(("constant", current[-1]))
                    stack.pop()
                    continue
                if current not in netlist.driver:
                    keys[current] = self.intern(("port" if current in netlist.inputs else "undriven", current))
                    stack.pop()
                    continue
                instance, pin = netlist.driver[current]
                if netlist.master(instance).startswith(("TIEHI", "TIELO")):
                    keys[current] = self.intern(("constant", "1" if netlist.master(instance).startswith("TIEHI") else "0"))
                    stack.pop()
                    continue
                if netlist.boundary(instance):
                    keys[current] = self.intern(("register", instance, pin))
                    stack.pop()
                    continue
                connections = netlist.instances[instance][1]
                missing = [connections[p] for p in netlist.input_pins(instance) if connections[p] not in keys]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = tuple(sorted((p, keys[connections[p]]) for p in netlist.input_pins(instance)))
                keys[current] = self.intern((kind_of(netlist.master(instance)), pin, inputs))
                stack.pop()
            return keys[net]

        for net in list(netlist.driver) + list(netlist.loads):
            key(net)
        return keys


PATTERN_WORDS = 256
# ones in 1/32 to 31/32 of the bits, drawn for each leaf and word, so that conditions over many registers come true
DENSITY_TERMS = (-5, -3, -2, 1, 2, 3, 5)
LEAF_VALUES = {}


def leaf_value(name):
    # the same name gives the same value in both netlists
    if name in LEAF_VALUES:
        return LEAF_VALUES[name]
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for word in range(PATTERN_WORDS):
        terms = DENSITY_TERMS[generator.randrange(len(DENSITY_TERMS))]
        if terms == 1:
            bits = generator.getrandbits(64)
        else:
            bits = (1 << 64) - 1
            for _ in range(abs(terms)):
                bits &= generator.getrandbits(64)
            if terms > 0:
                bits ^= (1 << 64) - 1
        value |= bits << (64 * word)
    LEAF_VALUES[name] = value
    return value


MASK = (1 << (64 * PATTERN_WORDS)) - 1


def simulate(netlist, functions):
    """Value of every net over the random patterns, with registers, macros and ports as free inputs."""
    values = {}
    compiled = {}
    for net in list(netlist.driver) + list(netlist.loads):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if re.fullmatch(r"\d+'b[01]", current):
                values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current not in netlist.driver:
                values[current] = leaf_value("port " + current)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, connections = netlist.instances[instance]
            if master.startswith("TIEHI"):
                values[current] = MASK
                stack.pop()
                continue
            if master.startswith("TIELO"):
                values[current] = 0
                stack.pop()
                continue
            if netlist.boundary(instance):
                values[current] = leaf_value(f"register {instance} {pin}")
                stack.pop()
                continue
            inputs = netlist.input_pins(instance)
            missing = [connections[p] for p in inputs if connections[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            for output in netlist.output_pins(instance):
                key = (master, output)
                if key not in compiled:
                    if master not in functions or output not in functions[master]:
                        raise SystemExit(f"no function for {master}/{output}")
                    compiled[key] = eval("lambda v: " + functions[master][output])
                values[connections[output]] = compiled[key]({p: values[connections[p]] for p in inputs}) & MASK
            stack.pop()
    return values


def endpoints(netlist):
    """Inputs of registers, clock gates and macros, and output ports, with their nets."""
    points = {}
    for name, (master, connections) in netlist.instances.items():
        if netlist.boundary(name) and not master.startswith(("TIEHI", "TIELO")):
            for pin in netlist.input_pins(name):
                points[(name, pin)] = connections[pin]
    for port in netlist.outputs:
        points[("@port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesised netlist of the release")
    parser.add_argument("--new", required=True, help="synthesised netlist of the patched sources")
    parser.add_argument("--layout", required=True, help="netlist of the release's routed database")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports that the layout adds to (scan), by pattern")
    parser.add_argument("--whole-cones", action="store_true",
                        help="move every changed endpoint onto new logic instead of keeping the layout's gates")
    parser.add_argument("--structural-only", action="store_true",
                        help="reuse a net of the layout only where its logic has the new netlist's structure")
    parser.add_argument("--exact", nargs="*", default=[],
                        help="registers whose logic is built from the new netlist's structure alone")
    parser.add_argument("--out", required=True, help="patch data file (Tcl)")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = read_directions(args.lef_dir)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)

    keys = Keys()
    old_keys = keys.of_netlist(old)
    new_keys = keys.of_netlist(new)
    old_net_of_key = collections.defaultdict(list)
    for net, key in old_keys.items():
        old_net_of_key[key].append(net)

    functions = read_functions(args.lib_dir)
    new_values = simulate(new, functions)
    layout_values = simulate(layout, functions)
    patterns = 64 * PATTERN_WORDS

    # Every change of the sources reads the new registers, so a net of the new netlist that depends on one of
    # them has changed, whatever the patterns show, and no net of the layout can stand for it.
    new_registers_out = [new.instances[name][1][pin] for name in new.instances
                         if new.boundary(name) and name not in old.instances
                         and not new.master(name).startswith(("TIEHI", "TIELO")) for pin in new.output_pins(name)]
    reads_new = set()
    stack = list(new_registers_out)
    while stack:
        net = stack.pop()
        if net in reads_new:
            continue
        reads_new.add(net)
        for load, _ in new.loads.get(net, []):
            if not new.boundary(load):
                stack.extend(new.instances[load][1][p] for p in new.output_pins(load))

    def informative(value):
        ones = bin(value).count("1")
        return 64 <= ones <= patterns - 64

    # an input port is read behind its port buffer, as every other reader of the port is
    def port_reference(port):
        for load, _ in layout.loads.get(port, []):
            if not layout.boundary(load) and kind_of(layout.master(load)).startswith(BUFFERS):
                return ("@", load, layout.output_pins(load)[0])
        return ("@port", port)

    def reference_of(layout_net):
        if layout_net in layout.inputs:
            return port_reference(layout_net)
        if layout_net not in layout.driver:
            return None
        instance, pin = layout.driver[layout_net]
        return ("@", instance, pin)

    # nets of the layout by value, clock nets aside
    clock_nets = set()
    for name, (master, connections) in layout.instances.items():
        for pin, net in connections.items():
            if pin in ("CLK", "GCLK", "clk", "wclk", "rclk"):
                clock_nets.add(net)
    layout_net_of_value = collections.defaultdict(list)
    for net, value in layout_values.items():
        if net not in clock_nets and net not in layout.outputs and informative(value) and reference_of(net):
            layout_net_of_value[value].append(net)

    # a nearly constant net only by structure: the same instance of the old netlist, if the layout's net there
    # still has the value
    def structural_reference(new_net):
        for old_net in old_net_of_key.get(new_keys[new_net], []):
            if old_net in old.inputs:
                return port_reference(old_net)
            if old_net not in old.driver:
                continue
            instance, pin = old.driver[old_net]
            if instance not in layout.instances or pin not in layout.instances[instance][1]:
                continue
            layout_net = layout.instances[instance][1][pin]
            if layout_net not in affected and layout_values.get(layout_net) == new_values.get(new_net):
                return ("@", instance, pin)
        return None

    cells, nets, pins, registers = [], [], [], []
    built = {}
    reused = {}
    layout_cones = set()
    affected = set()
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    built_exact = {}

    def net_for(new_net, exact=False):
        """Reference for a net of the new netlist in the patched layout."""
        memo = built_exact if exact else built
        if new_net in memo:
            return memo[new_net]
        value = new_values.get(new_net)
        reference = None
        if new_net in reads_new:
            pass
        elif new_net in new_keys and structural_reference(new_net):
            reference = structural_reference(new_net)
        elif value is not None and informative(value) and not (args.structural_only or exact):
            # an equal net inside the old logic of the moved endpoints first, so that no duplicate is swept instead
            candidates = sorted((net for net in layout_net_of_value.get(value, []) if net not in affected),
                                key=lambda net: (net not in layout_cones, net))
            if candidates:
                reference = reference_of(candidates[0])
        elif new_net in new_keys or args.structural_only or exact:
            reference = structural_reference(new_net)
        if reference:
            reused[new_net] = reference
            memo[new_net] = reference
            return reference
        if re.fullmatch(r"\d+'b[01]", new_net):
            raise SystemExit(f"constant {new_net} has no tie cell to reuse")
        if new_net not in new.driver:
            raise SystemExit(f"{new_net} of the new netlist has no driver and no match")
        instance, pin = new.driver[new_net]
        if new.boundary(instance):
            # a register of the new netlist that the layout lacks
            if instance in layout.instances:
                reference = ("@", instance, pin)
                memo[new_net] = reference
                return reference
            if instance not in added_registers:
                add_register(instance)
            return built[new_net]
        name = new_name("g")
        cells.append((name, new.master(instance)))
        for output in new.output_pins(instance):
            net_name = new_name("n")
            nets.append(net_name)
            pins.append((name, output, net_name))
            memo[new.instances[instance][1][output]] = net_name
        for input_pin in new.input_pins(instance):
            pins.append((name, input_pin, net_for(new.instances[instance][1][input_pin], exact)))
        return memo[new_net]

    added_registers = []

    def add_register(instance):
        master, connections = new.instances[instance]
        added_registers.append(instance)
        cells.append((instance, master))
        for output in new.output_pins(instance):
            net_name = new_name("n")
            nets.append(net_name)
            pins.append((instance, output, net_name))
            built[connections[output]] = net_name
        clock_key = new_keys[connections["CLK"]]
        siblings = [name for name in old.instances if old.master(name).startswith("DFF")
                    and old_keys[old.instances[name][1]["CLK"]] == clock_key and name in layout.instances]
        if not siblings:
            raise SystemExit(f"no register of the layout shares the clock of {instance}")
        scope = instance.rsplit(".", 2)[0]
        siblings.sort(key=lambda name: (-len(os.path.commonprefix([name, scope])), name))
        registers.append((instance, siblings[0]))
        for input_pin in new.input_pins(instance):
            if input_pin != "CLK":
                pins.append((instance, input_pin, net_for(connections[input_pin])))

    # endpoints whose value changed in the layout, and those of new registers
    new_points = endpoints(new)
    old_points = endpoints(old)
    moved = []
    new_registers = []
    for point, new_net in sorted(new_points.items()):
        instance, pin = point
        if instance != "@port" and instance not in old.instances:
            if instance not in new_registers:
                new_registers.append(instance)
            continue
        if point not in old_points:
            raise SystemExit(f"endpoint {instance}/{pin} is new on an old instance")
        if pin == "CLK" or any(re.fullmatch(pattern.replace("*", ".*"), pin) for pattern in args.ignore_port
                                if instance == "@port"):
            continue
        layout_net = pin if instance == "@port" else layout.instances[instance][1].get(pin)
        if layout_net is None:
            raise SystemExit(f"endpoint {instance}/{pin} is not in the layout")
        if new_net not in reads_new and new_values.get(new_net) == layout_values.get(layout_net):
            continue
        moved.append(point)

    layout_cones = set()
    stack = [pin if instance == "@port" else layout.instances[instance][1][pin] for instance, pin in moved]
    while stack:
        net = stack.pop()
        if net in layout_cones:
            continue
        layout_cones.add(net)
        if net in layout.driver and not layout.boundary(layout.driver[net][0]):
            instance = layout.driver[net][0]
            stack.extend(layout.instances[instance][1][p] for p in layout.input_pins(instance))

    for instance in new_registers:
        if instance not in added_registers:
            add_register(instance)

    # Where the layout's logic of a moved endpoint has the new netlist's structure, it is kept, and only the input
    # pins that read a changed value are moved onto new logic. A gate is entered only through a net with that one
    # load, and never one with two outputs (a full adder), so no other reader of its outputs sees the change.
    def single_load_driver(net):
        while net in layout.driver and len(layout.loads.get(net, [])) == 1 and net not in layout.outputs:
            instance, pin = layout.driver[net]
            if layout.boundary(instance) or len(layout.output_pins(instance)) > 1:
                return None
            if not kind_of(layout.master(instance)).startswith(BUFFERS):
                return instance, pin
            net = layout.instances[instance][1]["A"]
        return None

    cuts = {}
    kept = set()

    def walk(layout_net, new_net, load):
        if new_net not in reads_new and layout_values.get(layout_net) == new_values.get(new_net):
            return
        driver = single_load_driver(layout_net)
        if driver and new_net in new.driver:
            layout_instance, layout_pin = driver
            new_instance, new_pin = new.driver[new_net]
            if (not new.boundary(new_instance)
                    and kind_of(layout.master(layout_instance)) == kind_of(new.master(new_instance))
                    and layout_pin == new_pin
                    and sorted(layout.input_pins(layout_instance)) == sorted(new.input_pins(new_instance))):
                kept.add(layout_instance)
                for input_pin in layout.input_pins(layout_instance):
                    walk(layout.instances[layout_instance][1][input_pin],
                         new.instances[new_instance][1][input_pin], (layout_instance, input_pin))
                return
        cuts[load] = new_net

    direct = []
    exact_points = [point for point in new_points if point[0].split("$")[0] in args.exact and point[1] != "CLK"]
    moved += [point for point in exact_points if point not in moved]
    for instance, pin in moved:
        if instance == "@port" or args.whole_cones or (instance, pin) in exact_points:
            direct.append((instance, pin))
            continue
        walk(layout.instances[instance][1][pin], new_points[(instance, pin)], (instance, pin))

    # The tree builder copied the clock gates, and a register may hang on a copy that reads its original's enable
    # through other buffers or cloned logic. Each register's gates, walked from its clock pin, must read the new
    # netlist's enables, and a copy that does not takes them.
    def gates_of(netlist, register):
        gates = []
        net = netlist.instances[register][1].get("CLK")
        while net in netlist.driver:
            instance, _ = netlist.driver[net]
            master = netlist.master(instance)
            if master.startswith("ICG"):
                gates.append(instance)
                net = netlist.instances[instance][1]["CLK"]
            elif not netlist.boundary(instance) and len(netlist.input_pins(instance)) == 1:
                net = netlist.instances[instance][1][netlist.input_pins(instance)[0]]
            else:
                break
        return gates

    copy_points = {}
    for register, (master, connections) in new.instances.items():
        if not master.startswith("DFF") or register not in layout.instances:
            continue
        new_gates = gates_of(new, register)
        layout_gates = gates_of(layout, register)
        if len(new_gates) != len(layout_gates):
            raise SystemExit(f"{register} has {len(new_gates)} clock gates in the new netlist and "
                             f"{len(layout_gates)} in the layout")
        for new_gate, layout_gate in zip(new_gates, layout_gates):
            for pin in ("ENA", "SE"):
                new_net = new.instances[new_gate][1][pin]
                layout_net = layout.instances[layout_gate][1][pin]
                if ((new_net in reads_new or new_values.get(new_net) != layout_values.get(layout_net)) and (layout_gate, pin) not in cuts
                        and (layout_gate, pin) not in moved):
                    cuts[(layout_gate, pin)] = new_net
                    copy_points[(layout_gate, pin)] = new_net

    # nets below a kept gate change with it, so none of them is reused, which would also close a loop
    stack = [layout.instances[instance][1][pin] for instance in kept for pin in layout.output_pins(instance)]
    stack += [layout.instances[instance][1][pin] for instance, _ in cuts for pin in
              (layout.output_pins(instance) if not layout.boundary(instance) else [])]
    while stack:
        net = stack.pop()
        if net in affected:
            continue
        affected.add(net)
        for load, _ in layout.loads.get(net, []):
            if not layout.boundary(load):
                stack.extend(layout.instances[load][1][p] for p in layout.output_pins(load))

    for (instance, pin), new_net in sorted(cuts.items()):
        pins.append((instance, pin, net_for(new_net)))

    for instance, pin in direct:
        target = net_for(new_points[(instance, pin)], (instance, pin) in exact_points)
        if instance == "@port":
            # the layout drives a port through its port buffer: move the buffer's input
            net = pin
            buffer_instance, buffer_pin = layout.driver[net]
            while kind_of(layout.master(buffer_instance)).startswith(BUFFERS):
                buffer_input = layout.instances[buffer_instance][1]["A"]
                if buffer_input not in layout.driver:
                    break
                upstream, _ = layout.driver[buffer_input]
                if not kind_of(layout.master(upstream)).startswith(BUFFERS):
                    break
                buffer_instance = upstream
            pins.append((buffer_instance, "A", target))
        else:
            if instance not in layout.instances:
                raise SystemExit(f"endpoint {instance} is not in the layout")
            pins.append((instance, pin, target))

    removed = [name for name in old.instances if name not in new.instances and old.boundary(name)]
    if removed:
        raise SystemExit(f"registers removed by the change are not handled: {removed[:5]}")

    # estimate of the sweep: layout cells whose every load is gone, walking back from the moved pins
    layout_loads = collections.defaultdict(list, {net: list(loads) for net, loads in layout.loads.items()})
    lost = []
    for instance, pin, reference in pins:
        if isinstance(reference, tuple) and reference[0] == "@":
            layout_loads[layout.instances[reference[1]][1][reference[2]]].append((instance, pin))
    rewired = set()
    for instance, pin, _ in pins:
        if instance in layout.instances:
            net = layout.instances[instance][1].get(pin)
            if net is not None:
                layout_loads[net].remove((instance, pin))
                rewired.add((instance, pin))
                lost.append(net)
    swept = set()
    while lost:
        net = lost.pop()
        if layout_loads.get(net) or net in layout.outputs or net not in layout.driver:
            continue
        instance, _ = layout.driver[net]
        if instance in swept or layout.boundary(instance):
            continue
        if any(layout_loads.get(layout.instances[instance][1][p]) for p in layout.output_pins(instance)):
            continue
        swept.add(instance)
        for input_pin in layout.input_pins(instance):
            input_net = layout.instances[instance][1][input_pin]
            if (instance, input_pin) in rewired:
                continue
            layout_loads[input_net].remove((instance, input_pin))
            lost.append(input_net)

    # the patched layout netlist must give every endpoint of the new netlist its value
    patched = Netlist.__new__(Netlist)
    patched.directions = directions
    patched.inputs, patched.outputs = layout.inputs, layout.outputs
    patched.instances = {name: (master, dict(connections)) for name, (master, connections) in layout.instances.items()}
    for name, master in cells:
        patched.instances[name] = (master, {})

    def resolved(reference):
        if isinstance(reference, tuple):
            return reference[1] if reference[0] == "@port" else layout.instances[reference[1]][1][reference[2]]
        return reference

    for instance, pin, reference in pins:
        patched.instances[instance][1][pin] = resolved(reference)
    for instance in swept:
        del patched.instances[instance]
    patched.driver = {}
    patched.loads = collections.defaultdict(list)
    for name, (master, connections) in patched.instances.items():
        for pin in patched.output_pins(name):
            patched.driver[connections[pin]] = (name, pin)
        for pin in patched.input_pins(name):
            patched.loads[connections[pin]].append((name, pin))
    patched_values = simulate(patched, functions)
    mismatches = []
    for (instance, pin), new_net in new_points.items():
        if pin == "CLK" or instance == "@port" and any(
                re.fullmatch(pattern.replace("*", ".*"), pin) for pattern in args.ignore_port):
            continue
        if instance == "@port":
            net = pin
        else:
            net = patched.instances[instance][1].get(pin)
        if net is None or patched_values.get(net) != new_values.get(new_net):
            mismatches.append(f"{instance}/{pin}")
    for (instance, pin), new_net in copy_points.items():
        if patched_values.get(patched.instances[instance][1][pin]) != new_values.get(new_net):
            mismatches.append(f"{instance}/{pin}")
    if mismatches:
        for new_net, reference in built.items():
            if new_net in new_values and patched_values.get(resolved(reference)) != new_values[new_net]:
                kind = "reused" if new_net in reused else "built"
                driver = new.driver.get(new_net)
                print("differs", kind, new_net, reference, driver and new.master(driver[0]))
    if mismatches:
        raise SystemExit(f"the patched layout differs from the new netlist at {len(mismatches)} endpoints, "
                         f"such as {mismatches[:5]}")

    def tcl(reference):
        if isinstance(reference, tuple):
            return "{" + " ".join(reference) + "}"
        return reference

    def word(text):
        return "{" + text + "}" if re.search(r"[\[\]$\s;\\\"]", text) else text

    with open(args.out, "w") as handle:
        handle.write(f"# written by eco/netlist_patch.py from {args.new}\n")
        handle.write("set eco_cells {\n")
        for name, master in cells:
            handle.write(f"  {{{word(name)} {master}}}\n")
        handle.write("}\nset eco_nets {\n")
        for name in nets:
            handle.write(f"  {name}\n")
        handle.write("}\nset eco_pins {\n")
        for instance, pin, reference in pins:
            if isinstance(reference, tuple):
                reference = "{" + " ".join(word(part) for part in reference) + "}"
            handle.write(f"  {{{word(instance)} {word(pin)} {reference}}}\n")
        handle.write("}\nset eco_registers {\n")
        for name, sibling in registers:
            handle.write(f"  {{{word(name)} {word(sibling)}}}\n")
        handle.write("}\n")

    # nets that the router must wire again: new nets, and nets of the layout that gain or lose a pin
    touched = set(nets)
    for instance, pin, reference in pins:
        if isinstance(reference, tuple):
            touched.add(resolved(reference))
        if instance in layout.instances and pin in layout.instances[instance][1]:
            touched.add(layout.instances[instance][1][pin])
    for instance in swept:
        touched.update(layout.instances[instance][1].values())
    kinds = collections.Counter(kind_of(master) for _, master in cells)
    swept_kinds = collections.Counter(kind_of(layout.master(name)) for name in swept)
    existing_nets = {reference for reference in reused.values()}
    with open(args.summary, "w") as handle:
        handle.write(f"cells added {len(cells)} ({len(added_registers)} registers)\n")
        handle.write("  " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()) + "\n")
        handle.write(f"nets added {len(nets)}\n")
        handle.write(f"nets to route again, new ones included (estimate) {len(touched)}\n")
        handle.write(f"existing nets read by the patch {len(existing_nets)}\n")
        handle.write(f"endpoints moved {len(moved)}, and {len(copy_points)} enable pins of clock gates that registers "
                     f"hang on\n")
        for instance, pin in moved:
            handle.write(f"  {instance}/{pin}\n")
        handle.write(f"layout gates kept in the changed logic {len(kept)}, input pins moved {len(cuts)}, "
                     f"endpoints moved directly {len(direct)}\n")
        handle.write(f"cells swept (estimate) {len(swept)}\n")
        handle.write("  " + ", ".join(f"{kind} {count}" for kind, count in swept_kinds.most_common()) + "\n")
        handle.write(f"endpoints of the patched layout equal to the new netlist's on {64 * PATTERN_WORDS} random "
                     f"patterns: {len(new_points)}\n")
    with open(args.summary) as handle:
        print(handle.read(), end="")


if __name__ == "__main__":
    main()
