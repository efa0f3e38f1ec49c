# Copies a GDS with one box added in its top cell, on one layer.
# Usage: $PYTHON_EXE tests/cases/eco2_gds_shape_added.py IN.gds OUT.gds LAYER/DATATYPE X Y (um, lower left corner)
import sys

import klayout.db as db

source, target, layer_spec, x, y = sys.argv[1:6]
layer, datatype = (int(value) for value in layer_spec.split("/"))
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
index = layout.layer(layer, datatype)
top.shapes(index).insert(db.DBox(float(x), float(y), float(x) + 2.0, float(y) + 0.5))
layout.write(target)
print(f"added a 2.0 x 0.5 um box on {layer}/{datatype} at {x} {y} um in {top.name}, written to {target}")
