# ==============================================================================
# pin_shapes.py    signal pin shapes onto the drawing layers
# ==============================================================================
import sys

import klayout.db as db

# The GDS merge writes the edge pins on the pin datatype only, so a parent's
# wire that ends on a pin can stop short of the drawn metal. Each signal pin
# shape of met1 to met4 is drawn on its layer as well.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71}

if len(sys.argv) != 2:
    sys.exit("usage: pin_shapes.py LAYOUT.gds")
path = sys.argv[1]

layout = db.Layout()
layout.read(path)
top = layout.top_cell()

copied = 0
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    region = db.Region(top.shapes(pins))
    top.shapes(drawing).insert(region)
    copied += region.count()
    print(f"pin_shapes: {name} {region.count()} pin shapes drawn")

if copied == 0:
    sys.exit(f"pin_shapes: {path} has no signal pin shapes")
layout.write(path)
