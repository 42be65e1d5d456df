#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

UPLINK_PAIRS = (("ul_in_data", "ul_out_data"), ("ul_in_valid", "ul_out_valid"))


def fail(message):
    sys.exit(f"pin_order: {message}")


def read_pins(def_path):
    units = None
    die = None
    text = []
    in_pins = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text.append(line)
    if units is None or die is None or not text:
        fail(f"{def_path} has no UNITS, DIEAREA or PINS section")
    if len(die) != 4:
        fail("the die is not a rectangle")

    pins = []
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(shapes) != 1 or len(places) != 1:
            fail(f"pin {name} has {len(shapes)} shapes and {len(places)} placements, one of each expected")
        layer, *box = shapes[0]
        x, y, orient = places[0]
        if orient != "N":
            fail(f"pin {name} is placed {orient}, only N is read")
        x1, y1, x2, y2 = (float(value) for value in box)
        x, y = float(x), float(y)
        pins.append({
            "pin": name,
            "direction": direction.group(1) if direction else "",
            "layer": layer,
            "box": (x + x1, y + y1, x + x2, y + y2),
        })
    return units, die, pins


def edge_of(box, die):
    x1, y1, x2, y2 = box
    die_x1, die_y1, die_x2, die_y2 = die
    edges = [edge for edge, touches in (("west", x1 == die_x1), ("east", x2 == die_x2),
                                        ("south", y1 == die_y1), ("north", y2 == die_y2)) if touches]
    return edges[0] if len(edges) == 1 else None


def bit_of(name, bus):
    match = re.fullmatch(re.escape(bus) + r"(?:\[(\d+)\])?", name)
    if not match:
        return None
    return int(match.group(1)) if match.group(1) is not None else 0


def check_uplink(by_name, units):
    misaligned = []
    pairs = 0
    for bus_in, bus_out in UPLINK_PAIRS:
        inputs = {bit_of(name, bus_in): pin for name, pin in by_name.items() if bit_of(name, bus_in) is not None}
        outputs = {bit_of(name, bus_out): pin for name, pin in by_name.items() if bit_of(name, bus_out) is not None}
        if not inputs or set(inputs) != set(outputs):
            fail(f"{bus_in} and {bus_out} do not have the same bits")
        for bit in sorted(inputs):
            pin_in, pin_out = inputs[bit], outputs[bit]
            pairs += 1
            if pin_in["edge"] != "south" or pin_out["edge"] != "north":
                misaligned.append(f"{pin_in['pin']} on {pin_in['edge']}, {pin_out['pin']} on {pin_out['edge']}")
            elif pin_in["x"] != pin_out["x"]:
                misaligned.append(f"{pin_in['pin']} at x {pin_in['x'] / units:.3f}, "
                                  f"{pin_out['pin']} at x {pin_out['x'] / units:.3f}")
    for line in misaligned[:20]:
        print(f"pin_order: {line}", file=sys.stderr)
    if misaligned:
        fail(f"{len(misaligned)} of {pairs} uplink bits do not cross the block at one x")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--edges", nargs="+", default=["south", "north"])
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    unplaced = []
    for pin in pins:
        pin["edge"] = edge_of(pin["box"], die)
        pin["x"] = (pin["box"][0] + pin["box"][2]) / 2
        pin["y"] = (pin["box"][1] + pin["box"][3]) / 2
        if pin["edge"] is None:
            unplaced.append(pin["pin"])
    if unplaced:
        fail(f"{len(unplaced)} pins are not on exactly one edge, first {unplaced[0]}")
    pairs = check_uplink({pin["pin"]: pin for pin in pins}, units)

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for edge in args.edges:
        row = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin["x"], pin["pin"]))
        if not row:
            fail(f"no pins on the {edge} edge")
        path = out_dir / f"pin_order_{edge}.csv"
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["position", "pin", "direction", "layer", "x_um", "y_um"])
            for position, pin in enumerate(row):
                writer.writerow([position, pin["pin"], pin["direction"], pin["layer"],
                                 f"{pin['x'] / units:.3f}", f"{pin['y'] / units:.3f}"])
        print(f"pin_order: {path} {len(row)} pins")
    print(f"pin_order: {pairs} uplink bits cross the block at one x")


if __name__ == "__main__":
    main()
