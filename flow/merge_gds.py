# GDS merge of the routed block

import os
import sys

import klayout.db as db

layout_dir = os.environ.get("LAYOUT_DIR", "build/layout")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "tsf"
def_file = os.path.join(layout_dir, "tsf_final.def")
gds_file = os.path.join(layout_dir, "tsf_final.gds")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x34.lef",
)]

# The macros have no layout in the kit and stay empty, as black boxes
black_boxes = ("fakeram7_256x34",)

# Read the DEF with the platform's layer map. The technology names its LEF
# files relative to the DEF's folder, so the absolute paths are given here:
# without them the vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"GDS: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"GDS: the DEF has no cell {design}")

# Empty the cells drawn from their LEF, then read their layouts in
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    print(f"GDS: merging {os.path.basename(path)}")
    layout.read(path)

# Copy the top cell's tree alone, which drops the kit's unused cells
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# Stop on a cell that has no layout, apart from the macros
empty = [cell.name for cell in final.each_cell()
         if cell.cell_index() != final_top.cell_index() and cell.is_empty()]
missing = [name for name in empty if not name.startswith(black_boxes)]
if missing:
    sys.exit(f"GDS: {len(missing)} cells have no layout: {', '.join(sorted(missing)[:5])}")
orphans = [cell.name for cell in final.top_cells() if cell.name != design]
if orphans:
    sys.exit(f"GDS: cells outside {design}: {', '.join(orphans[:5])}")
print(f"GDS: {final.cells()} cells, {len(empty)} black boxes ({', '.join(sorted(set(empty)))})")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
final_top.write(gds_file, options)
print(f"GDS: wrote {gds_file}")
