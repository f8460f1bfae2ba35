# =============================================================================
# gds.py : final DEF merged with the kit's cell layouts
# =============================================================================

import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, which loses
# the vias of a DEF read from elsewhere. The LEFs are given by full path.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {design_def}")

# Cell views from LEF give way to the drawn cells
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        placed.add(cell.name)
        cell.clear()

for path in cells.split():
    layout.read(path)

drawn = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
missing = sorted(name for name in placed if name not in drawn)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# Only the tile and the cells below it are written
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
print(f"gds: {out}, {len(placed)} cell masters")
