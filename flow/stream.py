# GDS of the routed block with the layouts of its cells and memories
#
# The LEF files are named here with their full paths: the technology file would look for them beside
# the DEF, and a via that it misses is left out of the GDS with no more than a warning.

import os
import re
import sys

import pya


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), options.lefdef_config.map_file)

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cells from their own layouts
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
             and not cell.name.startswith("VIA_")}
for cell in layout.each_cell():
    if cell.name in abstracts:
        cell.clear()
for path in cells.split():
    layout.read(path)

# The cell libraries' other cells arrive as tops of their own.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not re.fullmatch(allow_empty, cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout, first {sorted(empty)[:5]}")
vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not vias:
    fail("no vias read from the DEF")
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells")

layout.write(gds)
print(f"stream: {gds} with {layout.cells()} cells, {len(vias)} via cells, top {top.name}")
