import os
import sys

import pya

# INPUTS
# Passed with klayout -rd: design and gds_file.
if not os.access(gds_file, os.R_OK) or os.path.getsize(gds_file) == 0:
    print(f"view gds: {gds_file} is missing, empty or unreadable")
    print("CHECK view_gds FAIL (missing file)")
    sys.exit(1)

# READ BACK
layout = pya.Layout()
layout.read(gds_file)
failures = []
tops = sorted(cell.name for cell in layout.top_cells())
print(f"FIGURE view_gds_cells {layout.cells()}")
print(f"FIGURE view_gds_top_cells {','.join(tops)}")
if not layout.has_cell(design):
    failures.append(f"no cell {design}")
elif tops != [design]:
    failures.append(f"top cells {', '.join(tops)}, not {design} alone")
else:
    box = layout.cell(design).dbbox()
    print(f"FIGURE view_gds_size_um {box.width():.2f}x{box.height():.2f}")
    if box.empty():
        failures.append(f"{design} is empty")

# RESULT
for failure in failures:
    print(f"view gds: {failure}")
if failures:
    print(f"CHECK view_gds FAIL ({len(failures)} faults)")
    sys.exit(1)
print("CHECK view_gds PASS")
