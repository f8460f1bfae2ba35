# =============================================================================
# gds.py : final block DEF merged with cell and tile layouts
# =============================================================================

import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, which loses
# the vias of a DEF read from elsewhere. The LEFs are given by full path.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {design_def}")

# The kit gives its SRAM a LEF and no layout. Its cell is written empty, a
# black box for the macro's own GDS to fill, as the stock flow does: drawn
# from the LEF, its own pins stood 24 nm from the ends of its own M4 supply
# straps, and the deck counted 570 markers of M4.S.2 inside it.
black_boxes = set(black_box.split())

placed = set()
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    if cell.name not in black_boxes:
        placed.add(cell.name)

# The macros' GDS fill the macros and the cells that they use. The kit's layouts
# are then copied only into cells that are still empty, so that no cell is
# drawn twice.
for path in macros.split():
    layout.read(path)

for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in layout.each_cell():
        if cell.name not in placed or not cell.is_empty():
            continue
        source = library.cell(cell.name)
        if source is not None:
            cell.copy_tree(source)

missing = sorted(name for name in placed if layout.cell(name).is_empty())
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# Only the block and the cells below it are written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# The writer stamps the library and every cell with the time of writing.
# Without the stamps the dates are zero, and the same layout always gives the
# same bytes, which the block's copy of the tile and sign-off compare.
writing = pya.SaveLayoutOptions()
writing.format = "GDS2"
writing.gds2_write_timestamps = False
result.write(out, writing)

empty = sorted(name for name in black_boxes if result.cell(name) is not None)
print(f"gds: {out}, {len(placed)} cell masters drawn, {len(empty)} left empty as black boxes: {' '.join(empty)}")
