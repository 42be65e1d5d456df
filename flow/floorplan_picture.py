import glob
import os
import re

import pya

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    + [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x128", "fakeregfile_128x64")]
)
options.lefdef_config.produce_routing = False

source = pya.Layout()
source.read(def_file, options)
top = source.top_cells()[0]
dbu = source.dbu

# units, in the order in which the data passes them, with their colours
UNITS = [
    ("ingress", r"u_section_parser|u_ingress_fifo|u_ahb_regs", "#4e9a06"),
    ("grid", r"u_core\.u_grid_(writer|banks)|u_core\.u_prb_expander", "#3465a4"),
    ("merger", r"u_core\.", "#75507b"),
    ("output", r"u_prefetch_fifo|u_output_ctrl|u_symbol|u_event|u_dfe|u_core_counters", "#c4a000"),
    ("uplink", r"u_uplink_pipe", "#ce5c00"),
]
target = pya.Layout()
target.dbu = dbu
picture = target.create_cell("floorplan")
layers = {}
for index, (name, _, _) in enumerate(UNITS):
    layers[name] = target.layer(pya.LayerInfo(1, index, name))
for name in ("other", "macro", "fifo_macro", "strap", "die", "label", "spare"):
    layers[name] = target.layer(pya.LayerInfo(2, len(layers), name))

# macro sizes from the LEFs, placements from the DEF's components
sizes = {}
for path in options.lefdef_config.lef_files:
    with open(path) as handle:
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([0-9.]+) BY ([0-9.]+)", handle.read(), re.S | re.M):
            sizes[macro] = (float(width), float(height))
units = 1000.0
components = []
with open(def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components.append(match.groups())

die = top.bbox()
picture.shapes(layers["die"]).insert(die)
scale = 1.0 / (units * dbu)
islands = {}
for name, master, x, y, orient in components:
    name = name.replace("\\", "")
    if master not in sizes or re.match(r"(FILLER|TAP_|PHY_EDGE)", name):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(int(x) * scale), int(int(y) * scale), int(int(x) * scale + width / dbu),
                  int(int(y) * scale + height / dbu))
    if master.startswith("fakeram"):
        picture.shapes(layers["macro"]).insert(box)
        match = re.search(r"u_bank_(nr|lte)\[(\d+)", name)
        label = f"{match.group(1).upper()} {match.group(2)}" if match else master
        picture.shapes(layers["label"]).insert(pya.Text(label, pya.Trans(box.center())))
        continue
    if master.startswith("fakeregfile"):
        picture.shapes(layers["fifo_macro"]).insert(box)
        match = re.search(r"g_slice\[(\d+)", name)
        label = f"FIFO {match.group(1)}" if match else master
        picture.shapes(layers["label"]).insert(pya.Text(label, pya.Trans(box.center())))
        continue
    island = re.match(r"spare_(\d+)_", name)
    if island:
        islands[island.group(1)] = islands.get(island.group(1), box) + box
        continue
    unit = next((unit for unit, pattern, _ in UNITS if re.match(pattern, name)), "other")
    picture.shapes(layers[unit]).insert(box)

# spare islands, drawn larger than they are so that they show at this scale
for box in islands.values():
    picture.shapes(layers["spare"]).insert(box.enlarged(int(1.0 / dbu), int(1.0 / dbu)))

# the top straps, which the special wiring puts on M8 and M9
for metal in (80, 90):
    index = source.find_layer(metal, 0)
    if index is not None:
        for shape in top.shapes(index).each():
            picture.shapes(layers["strap"]).insert(shape.bbox())

print(f"picture: die {die.to_dtype(dbu)}, " + ", ".join(
    f"{name} {picture.shapes(index).size()}" for name, index in layers.items()))
picture_path = os.path.join(os.path.dirname(def_file), "floorplan_picture.gds")
target.write(picture_path)

view = pya.LayoutView()
view.load_layout(picture_path, True)
view.max_hier()
view.add_missing_layers()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-text-size", "3")
styles = {name: (colour, 0) for name, _, colour in UNITS}
styles.update({"other": ("#babdb6", 0), "macro": ("#eeeeec", 0), "fifo_macro": ("#fcaf3e", 0),
               "strap": ("#e9a0a0", 1), "die": ("#000000", 1), "label": ("#000000", 1), "spare": ("#ff00ff", 0)})
by_number = {(info.layer, info.datatype): info.name for info in (target.get_info(index) for index in layers.values())}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = by_number.get((properties.source_layer, properties.source_datatype), "")
    colour, dither = styles.get(name, ("#000000", 1))
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = 0x000000 if name in ("macro", "fifo_macro", "die", "spare") else properties.fill_color
    properties.dither_pattern = dither
    properties.width = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_box(die.to_dtype(dbu).enlarged(2.0, 2.0))
view.save_image(out, 1500, 1000)
print(f"picture: wrote {out}")
