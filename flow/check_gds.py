# ======================================================================
# check_gds.py  Hand-off GDS against the die of the layout
# ======================================================================
# Run by KLayout: klayout -zz -rd gds=BLOCK.gds -rd die_def=KEEPOUT.def
# -rd top=kilsyth_vpll -r flow/check_gds.py

import re
import sys

import pya


def fail(message):
    print("check_gds: FAIL %s" % message)
    sys.exit(1)


with open(die_def) as handle:
    text = handle.read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
if not units or not area:
    fail("no UNITS or DIEAREA in %s" % die_def)
die = [int(value) / float(units.group(1)) for value in area.groups()]

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail("%s has the top cells %s, not %s" % (gds, tops, top))

box = layout.top_cell().dbbox()
found = [box.left, box.bottom, box.right, box.top]
if any(abs(a - b) > 0.0005 for a, b in zip(found, die)):
    fail("%s spans %s um, the die %s um" % (gds, found, die))

# The keep-out square holds no metal of the block on any datatype
metal_layers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
squares = re.findall(r"-\s*LAYER\s+(\S+)\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if sorted(set(name for name, *_ in squares)) != sorted(metal_layers):
    fail("%s blocks the layers %s, not met1 to met5" % (die_def, sorted(set(name for name, *_ in squares))))
scale = float(units.group(1))
for name, *corners in squares:
    square = pya.DBox(*[int(value) / scale for value in corners])
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != metal_layers[name]:
            continue
        shapes = layout.top_cell().begin_shapes_rec_overlapping(index, square)
        if not shapes.at_end():
            fail("%s has %s/%d shapes in the keep-out %s" % (gds, name, info.datatype, square))

ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    fail("%s has %d cells without layout, first %s" % (gds, len(ghosts), ghosts[0]))

print("check_gds: %s, top %s, %.3f x %.3f um, %d cells, keep-out free of met1 to met5"
      % (gds, top, box.width(), box.height(), layout.cells()))
