# a level's GDS view opened in KLayout: one top cell of the level's name, and
# a layout for every cell that it and its partitions place. Run as: klayout
# -zz -r flow/check_views_gds.py -rd gds=... -rd design=... -rd blocks="..."
import os
import sys

import pya

if not os.path.isfile(gds):
    print(f"view: missing {gds}")
    sys.exit(2)

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"view: gds top cells {' '.join(tops) or 'none'}, not {design}")
    sys.exit(1)

# The kit's SRAM layouts hold empty cells of their own, so only the cells
# that the level and its partitions place must have shapes.
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
owners = [layout.cell(name) for name in [design] + blocks.split()]
if None in owners:
    print(f"view: gds has no cell of {' '.join(name for name, cell in zip([design] + blocks.split(), owners) if cell is None)}")
    sys.exit(1)
empty = sorted({layout.cell(index).name for owner in owners for index in owner.each_child_cell()
                if layout.cell(index).is_empty()})
if ghosts or empty:
    print(f"view: gds cells without a layout: {', '.join(ghosts + empty)}")
    sys.exit(1)

top = layout.top_cell()
box = top.dbbox()
placed = sum(1 for _ in top.each_inst())
print(f"view: gds {design} {placed} instances, {layout.cells()} cells {box.width():.2f} x {box.height():.2f} um "
      f"{len(list(layout.layer_indexes()))} layers")
