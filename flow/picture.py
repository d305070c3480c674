import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]

# LAYERS
# Routing layers M2 to M7 in solid colours, lower layers first, and the SRAM outlines. Cells, fill and
# labels would hide the wiring.
colours = {20: 0x3060c0, 30: 0x30a050, 40: 0xc04040, 50: 0xd0a020, 60: 0x9040b0, 70: 0xe07020}
view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds_file)
view.clear_layers()
for layer, colour in colours.items():
    properties = lay.LayerProperties()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
outline = lay.LayerProperties()
outline.source = "235/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
outline.width = 2
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 720)
