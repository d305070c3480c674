import os
import re
import sys

import klayout.db as db

design, def_file, gds_file = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# READER SETTINGS
# The platform's technology gives the layer map. Its LEF paths would count from the DEF's folder, and a
# DEF elsewhere then loses its vias with a warning only, so the LEF files are named in full here.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
lef_files.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# DEF AND CELL LAYOUTS
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# CHECKS
# The SRAM model ships no layout and stays an empty black box
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and not re.match(r"fakeram_", cell.name) and cell.cell_index() != top.cell_index():
        if cell.parent_cells() > 0:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1

via_numbers = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8"}
via_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 0 and info.layer in via_numbers:
        via_layers[via_numbers[info.layer]] = index
for name in sorted(via_layers):
    shapes = 0
    iterator = top.begin_shapes_rec(via_layers[name])
    while not iterator.at_end():
        shapes += 1
        iterator.next()
    print(f"{name}: {shapes} cuts")
    if name in ("V1", "V2", "V3") and shapes == 0:
        print(f"ERROR: no cuts on {name}, the routing lost its vias")
        errors += 1
if "V1" not in via_layers:
    print("ERROR: no via layer in the layout")
    errors += 1

# OUTPUT
# Written without time stamps, so that two builds of one commit give equal files
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(gds_file, save_options)
print(f"Wrote {gds_file}")
sys.exit(1 if errors else 0)
