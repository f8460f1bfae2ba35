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

# Cells that have no layout of their own keep their LEF view
kept = set(abstract.split())

placed = set()
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA") or cell.name in kept:
        continue
    placed.add(cell.name)
    cell.clear()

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
result.write(out)
print(f"gds: {out}, {len(placed)} cell masters drawn, {len(kept)} kept as LEF views: {' '.join(sorted(kept))}")
