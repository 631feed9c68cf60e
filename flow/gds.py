import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
layout_dir = os.environ["LAYOUT_DIR"]
top_name = "dalyan_dep"
macros = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# the platform's layer map and options, with the LEFs named by full path
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in ["sg13g2_tech", "sg13g2_stdcell"] + macros]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(os.path.join(layout_dir, "final.def"), options)
top = layout.cell(top_name)
if top is None:
    sys.exit("gds: the DEF has no cell " + top_name)

# cell layouts in place of the LEF views
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in ["sg13g2_stdcell"] + macros:
    layout.read(os.path.join(platform, "gds", name + ".gds"), merge)

# every cell placed in the top must have come with a layout
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
if empty:
    sys.exit("gds: no layout for " + ", ".join(empty))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(os.path.join(layout_dir, "final.gds"))
print("gds: %s with %d cells written" % (os.path.join(layout_dir, "final.gds"), layout.cells()))
