#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from settings import read_settings  # noqa: E402
from floorplan_check import OUTPUT_PINS, clock_root, plain  # noqa: E402

SPARE_NAME = re.compile(r"spare_(\d+)_(?:(tie)|(\w+?)_(\d+))")
SKIPPED_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


class DefError(Exception):
    pass


def read_lef_cells(lef_dir):
    cells = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\s(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            if size:
                cells[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return cells


def entries(lines, end, whole):
    # one entry per '- name ... ;' over as many lines as it takes, or only up to its first '+'
    entry = None
    for line in lines:
        if line.startswith(end):
            return
        stripped = line.strip()
        if stripped.startswith("- "):
            entry = []
            keep = True
        if entry is not None:
            if keep:
                entry.append(stripped)
                keep = whole or "+" not in stripped
            if stripped.endswith(";"):
                yield " ".join(entry)
                entry = None
    raise DefError(f"no '{end}'")


def read_def(path, with_nets):
    layout = {"components": {}, "nets": {}, "units": None, "die": None}
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(str(error))
    with handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                break
        else:
            raise DefError("no COMPONENTS section")
        if not layout["units"] or not layout["die"]:
            raise DefError("no UNITS or DIEAREA ahead of the components")
        units = layout["units"]
        layout["die"] = [v / units for v in layout["die"]]

        for entry in entries(lines, "END COMPONENTS", whole=True):
            words = entry.split()
            location = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    location = (int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
                    break
            layout["components"][words[1]] = (words[2], location)

        if with_nets:
            for line in lines:
                if line.startswith("NETS"):
                    break
            else:
                raise DefError("no NETS section")
            for entry in entries(lines, "END NETS", whole=False):
                head = entry.split("+")[0]
                name = head.split()[1]
                layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
    if not layout["components"]:
        raise DefError("no components")
    return layout


def centre(component, cells):
    master, (x, y, orient) = component
    width, height = cells[master][:2]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def expected_members(mix):
    members = {}
    counts = {}
    for kind, master in zip(mix[0::2], mix[1::2]):
        index = counts.get(kind, 0)
        counts[kind] = index + 1
        members[(kind, index)] = master
    return members


def read_islands(path):
    domains = {}
    with open(path) as handle:
        for line in handle:
            # spare_island NUMBER X Y {DOMAIN ...}, one domain for each spare flop of the island
            words = line.replace("{", " ").replace("}", " ").split()
            if len(words) >= 5 and words[0] == "spare_island":
                domains[int(words[1])] = words[4:]
    return domains


class Nearest:
    # points bucketed on a square grid, searched ring by ring until no closer bucket is left
    def __init__(self, points, pitch):
        self.pitch = pitch
        self.buckets = {}
        for x, y, name in points:
            self.buckets.setdefault(self.key(x, y), []).append((x, y, name))
        keys = list(self.buckets) or [(0, 0)]
        self.span = (min(k[0] for k in keys), max(k[0] for k in keys), min(k[1] for k in keys), max(k[1] for k in keys))

    def key(self, x, y):
        return (math.floor(x / self.pitch), math.floor(y / self.pitch))

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for dx in range(-radius, radius + 1):
            yield column + dx, row - radius
            yield column + dx, row + radius
        for dy in range(-radius + 1, radius):
            yield column - radius, row + dy
            yield column + radius, row + dy

    def find(self, x, y):
        column, row = self.key(x, y)
        low_column, high_column, low_row, high_row = self.span
        farthest = max(abs(column - low_column), abs(column - high_column), abs(row - low_row), abs(row - high_row))
        best = (math.inf, None)
        for radius in range(farthest + 1):
            for key in self.ring(column, row, radius):
                for sx, sy, name in self.buckets.get(key, ()):
                    distance = abs(sx - x) + abs(sy - y)
                    if distance < best[0]:
                        best = (distance, name)
            if best[0] <= radius * self.pitch:
                break
        return best


def find_spares(layout, cells, members, failures):
    spares = {}
    islands = {}
    for name, component in layout["components"].items():
        if not plain(name).startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(plain(name))
        if not match:
            failures.append(f"{plain(name)} is named like a spare but has no island, kind and index")
            continue
        number = int(match.group(1))
        kind = match.group(2) or match.group(3)
        index = 0 if match.group(2) else int(match.group(4))
        master = component[0]
        if (kind, index) not in members:
            failures.append(f"{plain(name)} is not a member that spare_mix lists")
        elif master != members[(kind, index)]:
            failures.append(f"{plain(name)} is {master}, spare_mix gives {members[(kind, index)]}: it was resized")
        if component[1] is None or master not in cells:
            failures.append(f"{plain(name)} is not placed or has no LEF size")
            continue
        x, y = centre(component, cells)
        spares[name] = {"island": number, "kind": kind, "index": index, "x": x, "y": y, "master": master}
        islands.setdefault(number, set()).add((kind, index))

    for number, present in sorted(islands.items()):
        missing = sorted(set(members) - present)
        if missing:
            listed = ", ".join(f"{kind}_{index}" for kind, index in missing)
            failures.append(f"island {number:02d} has {len(present)} of {len(members)} members, without {listed}")
    return spares, islands


def standard_cells(layout, cells, spares, failures):
    found = {}
    unsized = set()
    unplaced = []
    for name, component in layout["components"].items():
        master, location = component
        if name in spares or master.startswith(SKIPPED_PREFIXES):
            continue
        if master not in cells:
            unsized.add(master)
            continue
        if cells[master][2] != "CORE":
            continue
        if location is None:
            unplaced.append(plain(name))
            continue
        found[name] = centre(component, cells)
    for master in sorted(unsized):
        failures.append(f"no LEF size for {master}")
    if unplaced:
        failures.append(f"{len(unplaced)} standard cells are not placed, such as {unplaced[:3]}")
    return found


def flop_domains(layout, spares, standard, settings, island_domains):
    # each scan flop's clock root, and each spare flop's domain from the island list
    masters = {name: component[0] for name, component in layout["components"].items()}
    layout["pin_net"] = {}
    drivers = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            layout["pin_net"][(inst, pin)] = net
            if inst != "PIN" and pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
    memo = {}
    scan_flops = {}
    for name, (x, y) in standard.items():
        if masters[name].startswith("SDF"):
            root = clock_root(layout["pin_net"].get((name, "CLK")), layout, drivers, masters,
                              settings["scan_clock_mux_output"], memo)
            scan_flops.setdefault(root, []).append((x, y, name))
    spare_flops = {}
    unlisted = []
    for name, spare in spares.items():
        if spare["kind"] != "flop":
            continue
        listed = island_domains.get(spare["island"], [])
        domain = listed[spare["index"]] if spare["index"] < len(listed) else None
        if domain is None:
            unlisted.append(plain(name))
            continue
        spare_flops.setdefault(domain, []).append((spare["x"], spare["y"], name))
    return scan_flops, spare_flops, unlisted


def drop_central_island(path, output, cells):
    layout = read_def(path, with_nets=False)
    centres = {}
    for name, component in layout["components"].items():
        match = SPARE_NAME.fullmatch(plain(name))
        if match and component[1] is not None and component[0] in cells:
            centres.setdefault(int(match.group(1)), []).append(centre(component, cells))
    if not centres:
        raise DefError("no spare islands")
    die = layout["die"]
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)

    def spot(number):
        points = centres[number]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    number = min(centres, key=lambda n: abs(spot(n)[0] - middle[0]) + abs(spot(n)[1] - middle[1]))
    members = re.compile(rf"spare_0*{number}_(?:tie|\w+?_\d+)")
    connection = re.compile(rf"\( spare_0*{number}_(?:tie|\w+?_\d+) \S+ \) ?")
    removed = 0
    skipping = False
    with open(path) as source, open(output, "w") as target:
        section = None
        for line in source:
            if line.startswith(("COMPONENTS ", "END COMPONENTS", "NETS ", "END NETS")):
                section = line.split()[0] if not line.startswith("END") else None
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if section == "COMPONENTS" and line.lstrip().startswith("- "):
                if members.fullmatch(line.split()[1]):
                    removed += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
            elif section == "NETS" and "spare_" in line:
                line = connection.sub("", line)
                if not line.strip():
                    continue
            target.write(line)
    with open(output) as handle:
        text = handle.read()
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - removed} ;", text, count=1, flags=re.M)
    with open(output, "w") as handle:
        handle.write(text)
    x, y = spot(number)
    print(f"removed island {number:02d} at ({x:.1f}, {y:.1f}) um, {removed} cells, "
          f"the nearest to the die centre ({middle[0]:.1f}, {middle[1]:.1f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--islands", help="spare_islands.tcl of the spares stage, for the spare flops' clocks")
    parser.add_argument("--drop-central-island", metavar="DEF",
                        help="write a copy without the island nearest the die centre, and check nothing")
    args = parser.parse_args()

    cells = read_lef_cells(args.lef_dir)
    if args.drop_central_island:
        try:
            drop_central_island(args.layout, args.drop_central_island, cells)
        except (DefError, OSError, ValueError, IndexError) as error:
            print(f"FAIL no copy without the central island: {error}")
            return 1
        return 0

    failures = []
    settings = read_settings(args.settings)
    try:
        members = expected_members(settings["spare_mix"])
        reach = float(settings["spare_reach"])
    except (KeyError, TypeError, ValueError) as error:
        members, reach = {}, None
        failures.append(f"spare_mix or spare_reach cannot be read from {args.settings}: {error!r}")
    island_domains = None
    if args.islands:
        try:
            island_domains = read_islands(args.islands)
        except OSError as error:
            failures.append(f"the island list cannot be read: {error}")
    if not cells:
        failures.append(f"no LEF cells in {args.lef_dir}")

    layout = None
    if not failures:
        try:
            layout = read_def(args.layout, with_nets=island_domains is not None)
        except (DefError, ValueError, IndexError) as error:
            failures.append(f"{args.layout} cannot be read: {error}")

    if layout is not None:
        spares, islands = find_spares(layout, cells, members, failures)
        standard = standard_cells(layout, cells, spares, failures)
        if not spares:
            failures.append("the layout has no spare cells")
        else:
            area = sum(cells[s["master"]][0] * cells[s["master"]][1] for s in spares.values())
            print(f"spares: {len(islands)} islands, {len(spares)} cells beside {len(standard)} standard cells, "
                  f"{area:.1f} um2 of cell area")

            print(f"worst distance to a spare of each kind, held to {reach} um:")
            for kind in dict.fromkeys(kind for kind, _ in members):
                points = [(s["x"], s["y"], n) for n, s in spares.items() if s["kind"] == kind]
                if not points:
                    failures.append(f"{kind}: the layout has no spare {kind}")
                    continue
                search = Nearest(points, reach)
                worst = (0.0, None, None)
                over = 0
                for name, (x, y) in standard.items():
                    distance, _ = search.find(x, y)
                    over += distance > reach
                    if distance > worst[0]:
                        worst = (distance, name, (x, y))
                distance, name, at = worst
                where = f"{plain(name)} at ({at[0]:.1f}, {at[1]:.1f})" if name else "no cell"
                print(f"  {kind:6} {distance:7.2f} um  {over:6d} over  {where}")
                if over:
                    failures.append(f"{kind}: {over} cells over {reach} um, the worst {where} is "
                                    f"{distance:.2f} um from a spare {kind}")

            if island_domains is not None:
                scan_flops, spare_flops, unlisted = flop_domains(layout, spares, standard, settings, island_domains)
                print("worst distance from a scan flop to a spare flop of its clock, "
                      "reported and not held to the reach:")
                for domain in sorted(set(scan_flops) | set(spare_flops)):
                    flops = scan_flops.get(domain, [])
                    if flops and not domain.startswith("clk_"):
                        print(f"  {len(flops)} scan flops on no clock root ({domain}), such as {plain(flops[0][2])}")
                        continue
                    if domain not in spare_flops:
                        print(f"  {domain:9} {len(flops):6d} scan flops, no spare flop")
                        continue
                    search = Nearest(spare_flops[domain], reach)
                    worst = max(((search.find(x, y)[0], name) for x, y, name in flops), default=(0.0, None))
                    where = plain(worst[1]) if worst[1] else "no scan flop"
                    print(f"  {domain:9} {len(flops):6d} scan flops, {len(spare_flops[domain]):3d} spare flops, "
                          f"worst {worst[0]:.2f} um at {where}")
                if unlisted:
                    print(f"  {len(unlisted)} spare flops of islands that the list lacks, such as {unlisted[0]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"spare reach: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
