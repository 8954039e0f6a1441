import re
import sys

import pya

# INPUTS
# Passed with klayout -rd: design, def_file, gds_file, tech_file, layer_map, lef_files, cell_gds and
# allow_empty, a pattern of the cells that the kit's macro layouts leave empty on purpose.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = layer_map
# The technology file names its LEFs relative to the DEF, so every LEF is given here by its full path.
config.read_lef_with_def = False
config.lef_files = lef_files.split()

# DEF WITH THE CELLS' LAYOUTS
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# CHECKS
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        print(f"merge: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"merge: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds_file)
print(f"merge: wrote {gds_file}, {merged.cells()} cells")
