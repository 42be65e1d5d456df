import os

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cell()

# cell outlines and the upper routing layers
shown = {(layer, 0) for layer in (40, 50, 60, 70)} | {(100, 0), (235, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

# a square frame around each cell that the change added, new fillers aside
frame_size = 6.0
frame_width = 1.0
frames = pya.Region()
count = 0
with open(cells) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        name, master, x, y = line.split()
        x, y = float(x), float(y)
        outer = pya.DBox(x - frame_size / 2, y - frame_size / 2, x + frame_size / 2, y + frame_size / 2)
        inner = outer.enlarged(-frame_width, -frame_width)
        frames += pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu))
        count += 1
if count == 0:
    raise SystemExit(f"picture: no added cells in {cells}")

marker = layout.layer(pya.LayerInfo(1000, 0, "eco"))
top.shapes(marker).insert(frames.merged())
node = pya.LayerPropertiesNode()
node.source = "1000/0@1"
node.fill_color = 0xFF2020
node.frame_color = 0xFF2020
node.dither_pattern = 0
node.width = 2
node.name = "added cells"
view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(out, 1500, 1000)
print(f"picture: wrote {out}, {count} cells framed")
