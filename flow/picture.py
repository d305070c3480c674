import os
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Routing layers M2 to M7 only; the cells, fill and labels would hide the wiring
shown = {20, 30, 40, 50, 60, 70}
view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(gds_file)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 800)
