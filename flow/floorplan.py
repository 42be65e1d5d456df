#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys

from settings import read_settings

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TRACK_PITCH = {"M4": 0.048, "M5": 0.048}
TRACK_OFFSET = {"M4": 0.012, "M5": 0.012}


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil(round((value - origin) / grid, 6)) * grid


def snap_down(value, grid, origin=0.0):
    return origin + math.floor(round((value - origin) / grid, 6)) * grid


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plain(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"floorplan: {message}")


def die_size(area, aspect, margin):
    # core area fixed, die at the aspect ratio: (w - 2m)(w / aspect - 2m) = area
    a = 1.0 / aspect
    b = -2.0 * margin * (1.0 + a)
    c = 4.0 * margin * margin - area
    width = (-b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)
    return width, width / aspect


def classify_srams(macros, master, order):
    banks = {}
    for macro in macros:
        if macro["master"] != master:
            continue
        match = re.search(r"(?<![a-z])(nr|lte)(?![a-z])\D*?(\d+)", plain(macro["name"]))
        if not match:
            fail(f"cannot tell the bank of {macro['name']}")
        key = f"{match.group(1)}{match.group(2)}"
        if key in banks:
            fail(f"two macros for bank {key}")
        banks[key] = macro
    if sorted(banks) != sorted(order):
        fail(f"grid banks found {sorted(banks)}, expected {sorted(order)}")
    return [banks[key] for key in order]


def classify_fifo(macros, master):
    slices = [m for m in macros if m["master"] == master]
    if len(slices) != 4:
        fail(f"expected four {master}, found {len(slices)}")

    def index(macro):
        match = re.search(r"slice\D*?(\d+)", plain(macro["name"]))
        return (int(match.group(1)) if match else 99, plain(macro["name"]))

    return sorted(slices, key=index)


def pins_on_track(y, height, pin_y, orient):
    # macro pins are small squares on M4, so they must lie on its horizontal tracks
    flipped = orient in ("R180", "MX")
    centre = y + height - pin_y if flipped else y + pin_y
    phase = (centre - TRACK_OFFSET["M4"]) / TRACK_PITCH["M4"]
    return abs(phase - round(phase)) < 1e-3


def track_row(y, origin, height, pin_y, orient):
    # one row in eight puts the pins on tracks, as a row is 0.27 um and the M4 pitch 0.048 um
    y = snap_down(y, ROW_HEIGHT, origin)
    for _ in range(8):
        if pins_on_track(y, height, pin_y, orient):
            return y
        y -= ROW_HEIGHT
    fail(f"no row puts the pins of a macro {height} um high on M4 tracks")


def sram_row(settings, core, width, height):
    core_x0, core_y0, core_x1, core_y1 = core
    core_width = core_x1 - core_x0
    pairs = 5
    channel = settings["sram_channel"]
    spare = core_width - pairs * (2 * width + channel)
    gap = spare / (pairs - 1)
    if gap < settings["sram_pair_gap_min"]:
        # pairs stand back to back and the spare width goes to the channels
        gap = 0.0
        channel = (core_width - pairs * 2 * width) / pairs - 2 * SITE_WIDTH
    if channel < settings["sram_channel_min"]:
        fail(f"core {core_width:.2f} um is too narrow for the macro row (channel {channel:.2f} um)")

    y = snap_down(core_y1 - height, ROW_HEIGHT, core_y0)
    places = []
    x = core_x0
    for _ in range(pairs):
        west = x
        east = snap_up(west + width + channel, SITE_WIDTH, core_x0)
        places.append((west, settings["macro_orient_west"]))
        places.append((east, settings["macro_orient_east"]))
        # back-to-back macros stay a site apart, as their edge obstructions break M4 spacing when abutted
        x = snap_up(east + width + max(gap, SITE_WIDTH), SITE_WIDTH, core_x0)
    if places[-1][0] + width > core_x1 + 1e-6:
        fail("macro row runs past the east edge of the core")
    return [(x, y, orient) for x, orient in places], channel, gap


def fifo_block(settings, core, row_y, width, height, pin_y):
    core_x0, core_y0 = core[0], core[1]
    west = snap_up(core_x0 + settings["fifo_west_margin"], SITE_WIDTH, core_x0)
    east = snap_up(west + width + settings["fifo_channel"], SITE_WIDTH, core_x0)
    west_orient = settings["macro_orient_west"]
    east_orient = settings["macro_orient_east"]
    upper = track_row(row_y - settings["fifo_row_gap"] - height, core_y0, height, pin_y, west_orient)
    lower = track_row(upper - height, core_y0, height, pin_y, west_orient)
    if lower < core_y0:
        fail("the ingress FIFO block does not fit below the macro row")
    return [(west, upper, west_orient), (east, upper, east_orient),
            (west, lower, west_orient), (east, lower, east_orient)]


def match_any(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def bus_order(names, bus):
    # bus bits in index order, single-bit ports of the group after them
    def key(name):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and match.group(1) == bus:
            return (0, int(match.group(2)))
        return (1, natural_key(name))

    return sorted(names, key=key)


def track(value, layer):
    return snap_down(value, TRACK_PITCH[layer], TRACK_OFFSET[layer])


def place_pins(settings, ports, die, core, west_top):
    die_width, die_height = die
    core_x0, core_y0, core_x1, _ = core
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    length = settings["pin_length"]
    names = [p["name"] for p in ports]
    placed = {}

    uplink_in = [n for n in names if match_any(n, [p + "*" for p in settings["pins_uplink_in"]])]
    uplink_out = [n for n in names if match_any(n, [p + "*" for p in settings["pins_uplink_out"]])]
    data_in, valid_in = settings["pins_uplink_in"]
    data_out, valid_out = settings["pins_uplink_out"]
    uplink_in = bus_order([n for n in uplink_in if n != valid_in], data_in) + [valid_in]
    uplink_out = bus_order([n for n in uplink_out if n != valid_out], data_out) + [valid_out]
    if len(uplink_in) != len(uplink_out):
        fail("uplink in and out differ in width")

    # uplink bit i at one x on both edges, other south pins halfway between
    bits = len(uplink_in)
    pitch_tracks = math.floor((core_x1 - core_x0) / bits / TRACK_PITCH[vertical])
    if pitch_tracks < 2:
        fail("the south edge is too short for the uplink pins")
    pitch = pitch_tracks * TRACK_PITCH[vertical]
    start = track(core_x0 + ((core_x1 - core_x0) - (bits - 1) * pitch) / 2, vertical)
    half = (pitch_tracks // 2) * TRACK_PITCH[vertical]
    for i, (name_in, name_out) in enumerate(zip(uplink_in, uplink_out)):
        x = start + i * pitch
        placed[name_in] = ("south", vertical, x)
        placed[name_out] = ("north", vertical, x)

    def south_group(group, centre):
        first = max(0, min(bits - 1 - len(group), round(centre - len(group) / 2)))
        for k, name in enumerate(group):
            placed[name] = ("south", vertical, start + (first + k) * pitch + half)

    centre_pins = [n for n in settings["pins_south_centre"] if n in names]
    stream = []
    for pattern in settings["pins_south_stream"]:
        group = [n for n in names if match_any(n, [pattern]) and n not in centre_pins]
        stream += bus_order(group, group[0].split("[")[0] if group else "")
    south_group(centre_pins, bits / 2)
    south_group(stream, bits * 0.75)

    # west edge, north to south, clock and fabric reset at the centre
    west = []
    for pattern in settings["pins_west"]:
        group = [n for n in names if match_any(n, [pattern]) and n not in west
                 and n not in settings["pins_west_centre"]]
        buses = sorted({n.split("[")[0] for n in group})
        for bus in buses:
            west += bus_order([n for n in group if n.split("[")[0] == bus], bus)
    middle = len(west) // 2
    west[middle:middle] = [n for n in settings["pins_west_centre"] if n in names]
    bottom = core_y0 + 1.0
    step = math.floor((west_top - bottom) / len(west) / TRACK_PITCH[horizontal]) * TRACK_PITCH[horizontal]
    if step < TRACK_PITCH[horizontal]:
        fail("the west edge is too short for its pins")
    top = track(west_top, horizontal)
    for k, name in enumerate(west):
        placed[name] = ("west", horizontal, top - k * step)

    missing = [n for n in names if n not in placed]
    if missing:
        fail(f"ports without an edge: {missing[:8]}")

    lines = []
    for name in names:
        edge, layer, position = placed[name]
        if edge == "west":
            location = (length / 2, position)
            size = (length, 0.024)
        elif edge == "south":
            location = (position, length / 2)
            size = (0.024, length)
        else:
            location = (position, die_height - length / 2)
            size = (0.024, length)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{location[0]:.3f} {location[1]:.3f}}} -pin_size {{{size[0]} {size[1]}}}")
    return lines, {"uplink_pitch_um": round(pitch, 3)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.design) as handle:
        design = json.load(handle)

    macros = design["macros"]
    srams = classify_srams(macros, settings["sram_master"], settings["sram_order"])
    fifo = classify_fifo(macros, settings["fifo_master"])
    sram_width, sram_height = srams[0]["width"], srams[0]["height"]
    fifo_width, fifo_height = fifo[0]["width"], fifo[0]["height"]

    macro_area = sum(m["width"] * m["height"] for m in macros)
    core_area = (design["cell_area"] + macro_area) / settings["floorplan_utilization"]
    margin = settings["floorplan_core_margin"]
    aspect = settings["floorplan_aspect"]
    die_width, die_height = die_size(core_area, aspect, margin)
    # only one row in eight puts the north row of banks' pins on M4 tracks, so the die height is taken from
    # those rows, the width follows at the aspect ratio, and the candidate nearest the utilization wins
    candidates = []
    base = snap_down(die_height, ROW_HEIGHT)
    for step in range(-8, 9):
        height = base + step * ROW_HEIGHT
        width = snap_up(aspect * height, SITE_WIDTH)
        core = (margin, margin, snap_down(width - margin, SITE_WIDTH, margin),
                snap_down(height - margin, ROW_HEIGHT, margin))
        row_y = snap_down(core[3] - sram_height, ROW_HEIGHT, core[1])
        if not all(pins_on_track(row_y, sram_height, srams[0]["pin_y"], settings[side])
                   for side in ("macro_orient_west", "macro_orient_east")):
            continue
        utilization = (design["cell_area"] + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))
        candidates.append((abs(utilization - settings["floorplan_utilization"]), width, height, core))
    if not candidates:
        fail("no die height puts the pins of the grid banks on M4 tracks")
    _, die_width, die_height, core = min(candidates)

    row, channel, gap = sram_row(settings, core, sram_width, sram_height)
    row_y = row[0][1]
    fifo_places = fifo_block(settings, core, row_y, fifo_width, fifo_height, fifo[0]["pin_y"])

    lines = [f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
             f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}} "
             f"-site {settings['floorplan_site']}"]
    macro_lines = []
    for macro, (x, y, orient) in list(zip(srams, row)) + list(zip(fifo, fifo_places)):
        macro_lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{x:.3f} {y:.3f}}} "
                           f"-orientation {orient} -exact")
    west_top = row_y - settings["macro_halo"]
    pin_lines, pin_summary = place_pins(settings, design["ports"], (die_width, die_height), core, west_top)

    for name, text in (("die", lines), ("macros", macro_lines), ("pins", pin_lines)):
        with open(f"{args.out}/floorplan_{name}.tcl", "w") as handle:
            handle.write("\n".join(text) + "\n")

    summary = {
        "die_um": [round(die_width, 3), round(die_height, 3)],
        "core_um": [round(c, 3) for c in core],
        "cell_area_um2": round(design["cell_area"], 1),
        "macro_area_um2": round(macro_area, 1),
        "sram_channel_um": round(channel, 3),
        "sram_pair_gap_um": round(gap, 3),
        **pin_summary,
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(json.dumps(summary))


if __name__ == "__main__":
    main()
