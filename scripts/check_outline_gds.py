import os
import re
import sys
import xml.etree.ElementTree

import pya

# INPUTS
# Passed with klayout -rd: design, gds_file, def_file for the die and layer_file, the kit's layer
# properties, for the layer names.
failures = []


def stop(reason):
    for failure in failures:
        print(f"outline GDS: {failure}")
    print(f"CHECK outline_shapes FAIL ({reason})")
    sys.exit(1)


for path in (gds_file, def_file, layer_file):
    if not os.path.isfile(path) or not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
        print(f"outline GDS: {path} is missing, empty or unreadable")
        stop("missing file")

# DIE
# The DEF's DIEAREA, read from its header. Two corners or four points of a rectangle are accepted.
units = None
corners = None
with open(def_file) as text:
    for line in text:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
        if match:
            units = int(match.group(1))
        if re.match(r"\s*DIEAREA\b", line):
            corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            break
        if re.match(r"\s*(COMPONENTS|NETS|SPECIALNETS|END\s+DESIGN)\b", line):
            break
if not units or not corners:
    stop(f"no UNITS or DIEAREA in {os.path.basename(def_file)}")
xs = sorted({x for x, _ in corners})
ys = sorted({y for _, y in corners})
if len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
    stop(f"DIEAREA of {os.path.basename(def_file)} is not a rectangle")
print(f"outline: die ({xs[0] / units:.3f} {ys[0] / units:.3f} {xs[1] / units:.3f} {ys[1] / units:.3f}) um")

# LAYER NAMES
names = {}
try:
    layer_properties = xml.etree.ElementTree.parse(layer_file)
except xml.etree.ElementTree.ParseError as error:
    stop(f"{os.path.basename(layer_file)} can't be read: {error}")
for properties in layer_properties.iter("properties"):
    match = re.match(r"(\d+)/(\d+)", properties.findtext("source", ""))
    if match and properties.findtext("name"):
        names.setdefault((int(match.group(1)), int(match.group(2))), properties.findtext("name"))

# GDS
layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    stop(f"{os.path.basename(gds_file)} can't be read: {error}")
if not layout.has_cell(design):
    stop(f"{os.path.basename(gds_file)} has no cell {design}")
top = layout.cell(design)
dbu = layout.dbu
die = pya.Box(*(round(value / units / dbu) for value in (xs[0], ys[0], xs[1], ys[1])))


def um(value):
    return f"{value * dbu:.3f}"


def um_box(box):
    return " ".join(um(value) for value in (box.left, box.bottom, box.right, box.top))


def layer_number(index):
    info = layout.get_info(index)
    return info.layer, info.datatype


# FLAT COUNTS
# The number of placements of each cell in the flattened top, arrays included, so that a layer's
# shapes are counted without flattening them.
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    count = placements.get(index, 0)
    if count == 0:
        continue
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()

# LAYERS
# The layer's bounds come from the hierarchy. Only a layer whose bounds leave the die is searched, and
# only beyond the die: the search takes every shape touching the outside, and the exact test then keeps
# those that cross the edge.
beyond_die = pya.Region(die.enlarged(10 ** 9, 10 ** 9)) - pya.Region(die)
shapes_read = 0
groups = {}
for layer in sorted(layout.layer_indexes(), key=layer_number):
    info = layout.get_info(layer)
    label = f"{names.get((info.layer, info.datatype), 'layer')} {info.layer}/{info.datatype}"
    count = sum(number * layout.cell(index).shapes(layer).size() for index, number in placements.items())
    if count == 0:
        continue
    shapes_read += count
    bounds = top.bbox(layer)
    print(f"outline GDS: {label}, {count} shapes within ({um_box(bounds)}) um")
    if bounds.inside(die):
        continue
    shapes = pya.RecursiveShapeIterator(layout, top, layer, beyond_die, False)
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        if not box.inside(die):
            key = (label, shapes.cell().name)
            reach = (die.left - box.left, die.bottom - box.bottom, box.right - die.right, box.top - die.top)
            group = groups.setdefault(key, {"count": 0, "reach": [0, 0, 0, 0], "examples": []})
            group["count"] += 1
            group["reach"] = [max(old, new) for old, new in zip(group["reach"], reach)]
            if len(group["examples"]) < 3:
                group["examples"].append(box)
        shapes.next()

# RESULT
outside = sum(group["count"] for group in groups.values())
worst = max((max(group["reach"]) for group in groups.values()), default=0)
print(f"FIGURE outline_gds_shapes {shapes_read}")
print(f"FIGURE outline_gds_outside {outside}")
print(f"FIGURE outline_gds_reach_um {um(worst)}")
ordered = sorted(groups.items(), key=lambda item: -item[1]["count"])
for (label, cell), group in ordered[:40]:
    west, south, east, north = (um(value) for value in group["reach"])
    examples = " ".join(f"({um_box(box)})" for box in group["examples"])
    print(f"outline GDS: {group['count']} outside on {label}, cell {cell}, reach west {west} south {south} "
          f"east {east} north {north} um, e.g. {examples}")
if len(ordered) > 40:
    print(f"outline GDS: {len(ordered) - 40} more groups outside")
if shapes_read == 0:
    failures.append(f"{os.path.basename(gds_file)} has no shapes in {design}")
if outside:
    failures.append(f"{outside} of {shapes_read} GDS shapes outside the die")
if failures:
    stop("; ".join(failures))
print("CHECK outline_shapes PASS")
