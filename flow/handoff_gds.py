#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL handoff: {path} has no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, db.DBox(*(float(value) for value in words[1:5]))))
        use = re.search(r"USE (\S+) ;", pin_body)
        pins[pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return name, [float(value) for value in size.groups()], pins


def read_layer_map(path):
    text = open(path).read()
    lefdef = text[text.index("<lefdef>"):]
    mapping = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", lefdef):
        mapping[name] = (int(layer), int(datatype))
    return mapping


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("layer_map", help="the kit's KLayout technology file")
    args = parser.parse_args()

    name, size, pins = read_lef(args.lef)
    mapping = read_layer_map(args.layer_map)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [name]:
        print(f"FAIL handoff: GDS top cells {tops}, the abstract has {name}")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    print(f"note handoff: GDS top cell {name}, box {box}")
    if abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
        failures.append(f"the GDS is {box.width()} x {box.height()}, the abstract {size[0]} x {size[1]}")

    # pin shapes and labels of the GDS, by layer
    regions = {}
    labels = defaultdict(list)
    for layer_name in {layer for pin in pins.values() for layer, _ in pin["shapes"]}:
        if f"{layer_name}.PIN" not in mapping or f"{layer_name}.LABEL" not in mapping:
            failures.append(f"the kit's layer map has no pin or label purpose for {layer_name}")
            continue
        index = layout.find_layer(*mapping[f"{layer_name}.PIN"])
        regions[layer_name] = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        index = layout.find_layer(*mapping[f"{layer_name}.LABEL"])
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels[(layer_name, shape.text_string)].append(shape.text_dpos)

    dbu = layout.dbu
    drawn = {(layer_name, polygon.bbox()) for layer_name, region in regions.items() for polygon in region.each()
             if polygon.is_box()}
    checked = 0
    for pin, info in sorted(pins.items()):
        if not info["shapes"]:
            failures.append(f"{pin} has no shape in the abstract")
            continue
        for layer_name, shape in info["shapes"]:
            if layer_name not in regions:
                continue
            box = shape.to_itype(dbu)
            if (layer_name, box) in drawn:
                checked += 1
                continue
            wanted = db.Region(box)
            if not (wanted - regions[layer_name].interacting(wanted)).is_empty():
                failures.append(f"{pin}: the abstract's {layer_name} shape {shape} is not drawn as a pin in the GDS")
            checked += 1
        found = [point for layer_name, shape in info["shapes"] for point in labels.get((layer_name, pin), [])
                 if shape.contains(point)]
        if not found:
            failures.append(f"{pin}: no label of that name inside its shapes in the GDS")

    for line in failures[:20]:
        print(f"FAIL handoff: {line}")
    if failures:
        print(f"FAIL handoff: the GDS and the abstract differ in {len(failures)} places")
        return 1
    print(f"PASS handoff: the GDS matches the abstract's outline and its {len(pins)} pins ({checked} shapes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
