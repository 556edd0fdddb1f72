# GDS of a routed level: the DEF's wiring, vias and pins, with the kit's
# layouts of the cells and SRAMs and a partition's own GDS put in for every
# LEF macro. Run as: klayout -zz -r flow/gds_merge.py -rd def=... -rd out=...
# -rd lefs="..." -rd layouts="..." -rd map=...
import os
import sys

import pya

# the reader takes relative LEF and layout paths from the DEF's folder
def_path = globals()["def"]
lef_files = [os.path.abspath(path) for path in lefs.split()]
layout_files = [os.path.abspath(path) for path in layouts.split()]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_layout_files = layout_files
config.macro_resolution_mode = 0
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

layout = pya.Layout()
layout.read(def_path, options)

# every cell that the DEF places must have come with a layout
top = layout.top_cell()
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    print("gds merge: no layout for " + ", ".join(sorted(empty)))
    sys.exit(1)

layout.write(out)
print(f"gds merge: wrote {out}, top cell {top.name}, {top.child_instances()} instances")
