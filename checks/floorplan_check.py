#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from settings import read_settings  # noqa: E402

# targets of the floorplan and scan plan
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
TOP_SIGNAL_LAYER = 7
MAX_CHAIN_LENGTH = 400
MAX_TAP_DISTANCE = 30.0
SRAM_ORDER = ["nr0", "nr1", "nr2", "nr3", "nr4", "nr5", "nr6", "lte0", "lte1", "lte2"]
SRAM_CHANNEL = (10.0, 20.0)
FIFO_CHANNEL = (9.0, 11.0)
WEST_ORIENT = "R180"
EAST_ORIENT = "MX"
SITE = (0.054, 0.270)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Findings:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.faults.append(message)


def plain(name):
    return name.replace("\\", "")


def as_list(value):
    return value if isinstance(value, list) else [value]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", entry)
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        components[match.group(1)] = (match.group(2), location)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            members = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            nets[match.group(1)] = members
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def core_box(layout):
    rows = layout["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + SITE[1])


def box(component, sizes):
    master, (x, y, orient) = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


DEF_ORIENT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def check_settings(settings, findings):
    findings.expect(abs(settings["floorplan_utilization"] - UTILIZATION) < 1e-6,
                    f"starting utilization is {settings['floorplan_utilization']}, the plan's is {UTILIZATION}")
    findings.expect(abs(settings["floorplan_aspect"] - ASPECT) < 1e-6,
                    f"aspect ratio is {settings['floorplan_aspect']}, the plan's is {ASPECT}")
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(name) for name in str(settings[key]).split("-"))
        findings.expect(low is not None and high is not None and 1 <= low <= high <= TOP_SIGNAL_LAYER,
                        f"{key} {settings[key]} reach beyond M1 to M{TOP_SIGNAL_LAYER}")
    for key in ("pin_layer_horizontal", "pin_layer_vertical"):
        number = layer_number(settings[key])
        findings.expect(number is not None and number <= TOP_SIGNAL_LAYER,
                        f"{key} {settings[key]} is above M{TOP_SIGNAL_LAYER}")
    findings.expect(0 < settings["scan_max_chain_length"] <= MAX_CHAIN_LENGTH,
                    f"chains may hold {settings['scan_max_chain_length']} flops, at most {MAX_CHAIN_LENGTH} are allowed")
    # tapcell staggers its taps, so taps in one row stand twice its distance apart
    findings.expect(0 < 2 * settings["tap_distance"] <= MAX_TAP_DISTANCE,
                    f"taps stand {2 * settings['tap_distance']} um apart, over {MAX_TAP_DISTANCE} um")
    findings.expect(settings["macro_halo"] > 0, "macros have no keep-out halo")
    findings.expect(settings["sram_order"] == SRAM_ORDER, f"grid bank order {settings['sram_order']} is not the plan's")
    findings.expect(settings["macro_orient_west"] == WEST_ORIENT and settings["macro_orient_east"] == EAST_ORIENT,
                    "the macros of a pair are not R180 on the west and MX on the east")
    findings.expect(FIFO_CHANNEL[0] <= settings["fifo_channel"] <= FIFO_CHANNEL[1],
                    f"FIFO channel {settings['fifo_channel']} um is not about 10 um")


def macro_bank(name):
    match = re.search(r"(?<![a-z])(nr|lte)(?![a-z])\D*?(\d+)", plain(name))
    return f"{match.group(1)}{match.group(2)}" if match else None


def check_floorplan(layout, sizes, settings, findings, starting):
    x0, y0, x1, y1 = core_box(layout)
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    findings.expect(abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                    f"die {width:.2f} x {height:.2f} um is not 3:2")

    components = layout["components"]
    macros = {name: c for name, c in components.items() if c[0] in (settings["sram_master"], settings["fifo_master"])}
    if not starting:
        unplaced = [plain(n) for n, c in components.items() if c[1] is None]
        findings.expect(not unplaced, f"{len(unplaced)} instances are not placed, such as {unplaced[:3]}")

    cell_area = 0.0
    macro_area = 0.0
    for name, component in components.items():
        master = component[0]
        if master not in sizes:
            findings.expect(False, f"no LEF size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        if name in macros:
            macro_area += area
        elif master.startswith(("FILLER", "DECAP")):
            continue
        elif not (starting and master.startswith("TAPCELL")):
            cell_area += area
    utilization = (cell_area + macro_area) / ((x1 - x0) * (y1 - y0))
    if starting:
        findings.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                        f"starting utilization {utilization:.3f} is not {UTILIZATION}")
    else:
        findings.expect(utilization < 0.75, f"placed utilization {utilization:.3f} leaves no room for the tree and routing")

    # grid banks: one row along the north edge, face-to-face pairs in the planned order
    srams = sorted(((box(c, sizes), DEF_ORIENT[c[1][2]], macro_bank(n)) for n, c in macros.items()
                    if c[0] == settings["sram_master"]), key=lambda s: s[0][0])
    findings.expect(len(srams) == 10, f"{len(srams)} grid banks placed, 10 expected")
    findings.expect([s[2] for s in srams] == SRAM_ORDER, f"grid banks west to east are {[s[2] for s in srams]}")
    findings.expect(all(abs(s[0][1] - srams[0][0][1]) < 1e-3 for s in srams), "grid banks are not in one row")
    findings.expect(all(y1 - s[0][3] < SITE[1] for s in srams), "grid banks are not along the north edge")
    for k, (sram_box, orient, bank) in enumerate(srams):
        expected = WEST_ORIENT if k % 2 == 0 else EAST_ORIENT
        findings.expect(orient == expected, f"bank {bank} is {orient}, {expected} expected")
    for k in range(0, len(srams) - 1, 2):
        channel = srams[k + 1][0][0] - srams[k][0][2]
        findings.expect(SRAM_CHANNEL[0] <= channel <= SRAM_CHANNEL[1],
                        f"channel of {srams[k][2]}-{srams[k + 1][2]} is {channel:.2f} um")
    if srams:
        findings.expect(srams[0][0][0] - x0 < SITE[0] / 2, "the west bank is not flush with the core edge")

    # ingress FIFO: two columns face to face at the west end of the band below the row
    fifo = sorted(((box(c, sizes), DEF_ORIENT[c[1][2]]) for c in macros.values() if c[0] == settings["fifo_master"]),
                  key=lambda f: (f[0][0], f[0][1]))
    findings.expect(len(fifo) == 4, f"{len(fifo)} FIFO macros placed, 4 expected")
    if len(fifo) == 4 and srams:
        west, east = fifo[:2], fifo[2:]
        findings.expect(all(f[1] == WEST_ORIENT for f in west) and all(f[1] == EAST_ORIENT for f in east),
                        "FIFO columns do not face each other")
        channel = min(f[0][0] for f in east) - max(f[0][2] for f in west)
        findings.expect(FIFO_CHANNEL[0] <= channel <= FIFO_CHANNEL[1], f"FIFO channel is {channel:.2f} um")
        findings.expect(max(f[0][3] for f in fifo) < srams[0][0][1], "FIFO block is not below the grid banks")
        findings.expect(max(f[0][2] for f in fifo) < x0 + (x1 - x0) / 4, "FIFO block is not at the west end")

    # macros on the placement grid, apart, inside the core, and free of cells within the halo
    boxes = [box(c, sizes) for c in macros.values()]
    for name, c in macros.items():
        b = box(c, sizes)
        on_grid = all(abs(v / s - round(v / s)) < 1e-3 for v, s in ((b[0] - x0, SITE[0]), (b[1] - y0, SITE[1])))
        findings.expect(on_grid, f"{plain(name)} is off the placement grid")
        findings.expect(x0 - 1e-3 <= b[0] and b[2] <= x1 + 1e-3 and y0 - 1e-3 <= b[1] and b[3] <= y1 + 1e-3,
                        f"{plain(name)} is outside the core")
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            findings.expect(not (a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3),
                            f"macros overlap at {a[:2]}")
    halo = settings["macro_halo"] - 0.01
    intruders = []
    for name, c in components.items():
        if name in macros or c[1] is None or c[0] not in sizes:
            continue
        cell = box(c, sizes)
        for b in boxes:
            if cell[0] < b[2] + halo and b[0] - halo < cell[2] and cell[1] < b[3] + halo and b[1] - halo < cell[3]:
                intruders.append(plain(name))
                break
    findings.expect(not intruders, f"{len(intruders)} cells inside macro halos, such as {intruders[:3]}")

    taps = {}
    for name, c in components.items():
        if c[0].startswith("TAPCELL") and c[1] is not None:
            taps.setdefault(c[1][1], []).append(c[1][0])
    gaps = []
    for y, xs in taps.items():
        xs = sorted(xs)
        for a, b in zip(xs, xs[1:]):
            cut = any(m[1] - halo - SITE[1] < y < m[3] + halo and a < m[2] and m[0] < b for m in boxes)
            if not cut:
                gaps.append(b - a)
    widest = max(gaps, default=None)
    findings.expect(widest is not None and widest <= MAX_TAP_DISTANCE + 0.2,
                    f"taps in a row stand up to {widest} um apart")
    return utilization


def pin_edge(pin, die):
    x, y = pin["at"]
    if abs(x - die[0]) < 1.0:
        return "west"
    if abs(x - die[2]) < 1.0:
        return "east"
    if abs(y - die[1]) < 1.0:
        return "south"
    if abs(y - die[3]) < 1.0:
        return "north"
    return "inside"


def check_pins(layout, settings, findings):
    die = layout["die"]
    pins = layout["pins"]
    unplaced = [n for n, p in pins.items() if p["at"] is None]
    findings.expect(not unplaced, f"{len(unplaced)} ports are not placed")
    placed = {n: p for n, p in pins.items() if p["at"] is not None}

    def edge_of(patterns):
        return {n: pin_edge(p, die) for n, p in placed.items() if any(fnmatch.fnmatchcase(n, q) for q in patterns)}

    groups = [
        ("west", settings["pins_west"]),
        ("south", settings["pins_south_centre"] + settings["pins_south_stream"]),
        ("south", [p + "*" for p in settings["pins_uplink_in"]]),
        ("north", [p + "*" for p in settings["pins_uplink_out"]]),
    ]
    covered = set()
    for edge, patterns in groups:
        edges = edge_of(patterns)
        wrong = [n for n, e in edges.items() if e != edge]
        findings.expect(not wrong, f"{len(wrong)} ports off the {edge} edge, such as {wrong[:3]}")
        covered.update(edges)
    stray = [n for n in placed if n not in covered]
    findings.expect(not stray, f"ports without a planned edge: {stray[:5]}")

    for name, pin in placed.items():
        number = layer_number(pin["layer"] or "")
        if number is None or number > TOP_SIGNAL_LAYER:
            findings.expect(False, f"port {name} is on {pin['layer']}")
            break

    centre = (die[0] + die[2]) / 2
    for name in settings["pins_south_centre"]:
        if name in placed:
            findings.expect(abs(placed[name]["at"][0] - centre) < 0.1 * (die[2] - die[0]),
                            f"{name} is not near the centre of the south edge")

    data_in, valid_in = settings["pins_uplink_in"]
    data_out, valid_out = settings["pins_uplink_out"]
    pairs = [(valid_in, valid_out)]
    for name in placed:
        match = re.fullmatch(re.escape(data_in) + r"\[(\d+)\]", name)
        if match:
            pairs.append((name, f"{data_out}[{match.group(1)}]"))
    offset = [a for a, b in pairs if a not in placed or b not in placed
              or abs(placed[a]["at"][0] - placed[b]["at"][0]) > 1e-3]
    findings.expect(len(pairs) > 1 and not offset, f"uplink bits whose x differs between edges: {offset[:3]}")


def clock_root(net, layout, drivers, masters, mux_pattern, memo):
    seen = set()
    while net not in memo:
        if net in seen:
            return "loop"
        seen.add(net)
        members = layout["nets"].get(net, [])
        ports = [pin for inst, pin in members if inst == "PIN" and not pin.startswith("scan_out")]
        if ports:
            memo[net] = ports[0]
            break
        driver = drivers.get(net)
        if driver is None:
            return "undriven"
        inst, _ = driver
        if any(fnmatch.fnmatchcase(plain(inst), p) for p in as_list(mux_pattern)):
            memo[net] = "clk_core"
            break
        master = masters[inst]
        pin = "A" if re.match(r"(BUF|INV|HB|CKINV)", master) else "CLK" if master.startswith("ICG") else None
        if pin is None:
            return f"gate {plain(inst)}"
        net = layout["pin_net"].get((inst, pin))
        if net is None:
            return "unclocked"
    return memo[net]


def next_in_chain(net, index, layout, masters):
    # scan inputs and the scan output behind a net, through repair buffers and inverters
    loads = []
    ended = False
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                ended = ended or pin == f"scan_out[{index}]"
            elif pin == "SI":
                loads.append(inst)
            elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", masters.get(inst, "")):
                out = layout["pin_net"].get((inst, "Y"))
                if out:
                    nets.append(out)
    return loads, ended


def check_chains(layout, settings, chain_file, findings):
    masters = {name: c[0] for name, c in layout["components"].items()}
    layout["pin_net"] = {}
    drivers = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            layout["pin_net"][(inst, pin)] = net
            if inst != "PIN" and pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    findings.expect(bool(scan_flops), "the placed design has no scan flops")

    listed = {}
    with open(chain_file) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                listed[int(words[1])] = words[4:]

    memo = {}
    on_chain = set()
    first_stage = as_list(settings["scan_synchroniser_first_stage"])
    ports = sorted(int(m.group(1)) for n in layout["pins"] for m in [re.fullmatch(r"scan_in\[(\d+)\]", n)] if m)
    used = 0
    for index in ports:
        net = layout["pins"][f"scan_in[{index}]"]["net"]
        chain = []
        ended = False
        while len(chain) <= len(scan_flops):
            loads, ended = next_in_chain(net, index, layout, masters)
            if ended or len(loads) != 1:
                findings.expect(len(loads) <= 1, f"chain {index} forks after {plain(chain[-1]) if chain else net}")
                break
            inst = loads[0]
            chain.append(inst)
            net = layout["pin_net"].get((inst, "QN"))
            if net is None:
                break
        if not chain:
            continue
        used += 1
        on_chain.update(chain)
        findings.expect(ended, f"chain {index} does not reach scan_out[{index}]")
        findings.expect(len(chain) <= MAX_CHAIN_LENGTH, f"chain {index} holds {len(chain)} flops")
        findings.expect([plain(n) for n in chain] == listed.get(index),
                        f"chain {index} differs from the stitch report")
        domains = set()
        for inst in chain:
            clock = clock_root(layout["pin_net"].get((inst, "CLK")), layout, drivers, masters,
                               settings["scan_clock_mux_output"], memo)
            domains.add((clock, masters[inst][3]))
        findings.expect(len(domains) == 1 and next(iter(domains))[0].startswith("clk_"),
                        f"chain {index} spans clocks {sorted(domains)}")
        findings.expect(not any(fnmatch.fnmatchcase(plain(chain[-1]), p) for p in first_stage),
                        f"chain {index} ends on a synchroniser's first stage {plain(chain[-1])}")
    findings.expect(used == len(listed) and used > 0, f"{used} chains traced, {len(listed)} reported")
    missing = scan_flops - on_chain
    findings.expect(not missing, f"{len(missing)} scan flops on no chain, such as {[plain(n) for n in list(missing)[:3]]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir")
    parser.add_argument("--floorplan", help="DEF after the floorplan stage")
    parser.add_argument("--placed", help="DEF after detailed placement")
    parser.add_argument("--chains", help="stitch report")
    parser.add_argument("--settings-only", action="store_true")
    args = parser.parse_args()

    findings = Findings()
    settings = read_settings(args.settings)
    try:
        check_settings(settings, findings)
    except (KeyError, ValueError, TypeError) as error:
        findings.expect(False, f"settings cannot be read: {error!r}")

    if not args.settings_only:
        inputs = ("lef_dir", "floorplan", "placed", "chains")
        missing = [o for o in inputs if not getattr(args, o) or not os.path.exists(getattr(args, o))]
        for option in missing:
            findings.expect(False, f"--{option.replace('_', '-')} {getattr(args, option)} is missing")
        if not missing:
            sizes = read_lef_sizes(args.lef_dir)
            start = check_floorplan(read_def(args.floorplan), sizes, settings, findings, starting=True)
            placed = read_def(args.placed)
            final = check_floorplan(placed, sizes, settings, findings, starting=False)
            check_pins(placed, settings, findings)
            check_chains(placed, settings, args.chains, findings)
            print(f"utilization {start:.3f} at the floorplan, {final:.3f} placed")

    for fault in findings.faults:
        print(f"FAIL {fault}")
    print(f"floorplan: {findings.passed} passed, {len(findings.faults)} failed")
    return 1 if findings.faults else 0


if __name__ == "__main__":
    sys.exit(main())
