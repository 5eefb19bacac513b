# One box added on M6
# Changed layers: M6
# Run as: klayout -b -r tests/cases/mask_changes_added_shape.py -rd gds=GDS -rd copy=GDS
# The box is placed in the top cell at the free place nearest the centre of the die, a micron clear of every M6
# shape, so that its XOR is the box itself and no wire can hide it.
import os
import sys

import pya

layer = pya.LayerInfo(60, 0)
side = 0.2
clearance = 1.0
step = 2.0

# Read the layout
source = globals().get("gds")
copy = globals().get("copy")
if not source or not copy:
    print("added_shape: FAIL give -rd gds=GDS -rd copy=GDS")
    sys.exit(1)
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
print("added_shape: read %s, top cell %s" % (source, top.name))

# Find a free place on M6, ring by ring out from the centre of the die
index = layout.layer(layer)
metal = pya.Region(top.begin_shapes_rec(index))
die = top.dbbox()
centre = die.center()
offsets = sorted(((column, row) for column in range(-20, 21) for row in range(-20, 21)),
                 key=lambda offset: (max(abs(offset[0]), abs(offset[1])), offset))
box = None
for column, row in offsets:
    corner = centre + pya.DVector(column * step, row * step)
    candidate = pya.DBox(corner, corner + pya.DVector(side, side))
    keep_out = pya.Region(candidate.enlarged(clearance, clearance).to_itype(layout.dbu))
    if die.contains(candidate.p1) and die.contains(candidate.p2) and metal.interacting(keep_out).is_empty():
        box = candidate
        break
if box is None:
    print("added_shape: FAIL no free place on %s near the centre of the die" % layer)
    sys.exit(1)

# Add the box and write the copy
top.shapes(index).insert(box)
os.makedirs(os.path.dirname(os.path.abspath(copy)), exist_ok=True)
layout.write(copy)
print("added_shape: box %s on %s, wrote %s" % (box, layer, copy))
