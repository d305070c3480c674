import os
import sys

import klayout.db as db
import klayout.lay as lay

design_dir = os.environ["DESIGN_DIR"]
stage = sys.argv[1]

# OUTLINES
# Each line of the stage's box file is a kind and a rectangle in um
styles = {
    "die": (0x000000, 1),
    "core": (0x808080, 1),
    "tap": (0xc0c0c0, 0),
    "cell": (0x4a7a4a, 0),
    "macro": (0x283c8c, 0),
    "blockage": (0x80a0ff, 5),
    "pin": (0xe00000, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}
with open(os.path.join(design_dir, "reports", stage + ".boxes")) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind not in layers:
            continue
        box = db.DBox(*map(float, corners))
        if kind == "pin":
            box = box.enlarged(0.6, 0.6)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                      db.DPoint(box.right, box.bottom), box.p1], 0.3))
        else:
            top.shapes(layers[kind]).insert(box)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind, (color, pattern) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{list(styles).index(kind)}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(design_dir, "reports", stage + ".png"), 1600, 1150)
