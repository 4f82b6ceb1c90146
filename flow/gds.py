import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
build = os.environ["FLOW_BUILD"]
top = os.environ["TOP"]
vt_tags = ["L", "SL"]

def_path = os.path.join(build, "final.def")
gds_path = os.path.join(build, "final.gds")

# LEF AND LAYER MAP
# The platform's technology gives the DEF layer map. Its LEF paths are relative
# to wherever the DEF lies, so they are replaced by absolute ones here, or the
# signal vias are lost with only a warning.
with open(os.path.join(build, "macros.txt")) as listing:
    macro_lefs = [line.split()[1] for line in listing if line.strip()]
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
lefs += macro_lefs

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_path}")

# CELL LAYOUTS
# Every cell but the top and the generated vias is emptied and then read from
# the kit's GDS, so that the cells stay instances with their drawn layers.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in vt_tags:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# The fakeram macros come with LEF and Liberty only, so their cells stay empty.
errors = 0
used = {}
for cell in final.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        errors += 1
    if cell.is_empty():
        if re.match(r"fakeram", cell.name):
            print(f"empty cell {cell.name} (macro without a layout)")
        else:
            print(f"empty cell {cell.name}")
            errors += 1
    used[cell.name] = 1

final.write(gds_path)
print(f"wrote {gds_path} with {len(used)} cells, {errors} errors")
sys.exit(1 if errors else 0)
