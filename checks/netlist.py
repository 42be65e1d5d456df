import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def cell_kind(master):
    # ASAP7 masters end in _ASAP7_75t_R, _L or _SL; the part before the drive strength names the function
    match = re.fullmatch(r"([A-Z0-9]+?)(x\w+)?_ASAP7_75t_(R|L|SL)", master)
    if not match:
        return master, None
    return match.group(1), match.group(3)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports[name.strip()] = (direction, width.strip())
        self.instances = {}
        self.loads = {}
        self.driver = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            connections = {pin: plain(net) for pin, net in PIN.findall(pins)}
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_flop(self, name):
        kind, _ = cell_kind(self.master(name))
        return kind.startswith(("DFF", "SDF"))

    def logic_cells(self):
        return {name: master for name, (master, _) in self.instances.items()
                if master.endswith(("_R", "_L", "_SL")) and not master.startswith(PHYSICAL_CELLS)}
