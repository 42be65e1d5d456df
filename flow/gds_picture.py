import os

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# routing metal and the cell outlines only, so the wiring stays readable
shown = {(layer, 0) for layer in (20, 30, 40, 50, 60, 70)} | {(100, 0), (235, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, 1500, 1000)
print(f"picture: wrote {out}")
