# ============================================================================
# gds_pins.py   Port pins onto drawn metal in the final GDS
# ============================================================================
# The merge writes the top cell's port shapes on the pin datatype (251)
# alone. The router took them for metal, so each is copied onto the drawn
# datatype (0) of its layer, where DRC, LVS and the parent see it.
# Run as: klayout -zz -rd gds=FILE -r gds_pins.py

import os
import sys

import klayout.db as db

pin_datatype = 251
drawn_datatype = 0
metal_layers = [19, 20, 30, 40, 50, 60, 70, 80, 90]

path = gds  # noqa: F821 (set by -rd)
layout = db.Layout()
layout.read(path)
top = layout.top_cell()

copied = 0
for layer in metal_layers:
    pin_index = layout.find_layer(layer, pin_datatype)
    if pin_index is None:
        continue
    drawn_index = layout.layer(layer, drawn_datatype)
    for shape in top.shapes(pin_index).each():
        top.shapes(drawn_index).insert(shape)
        copied += 1

if copied == 0:
    print("gds_pins.py: no pin shape in the top cell of %s" % path)
    sys.exit(1)

edited = path + ".edited.gds"
layout.write(edited)
os.replace(edited, path)
print("gds_pins.py: %d pin shapes of %s copied onto drawn metal" % (copied, top.name))
