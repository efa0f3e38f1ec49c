# Writes small GDS files for the layer comparison: a.gds (a Metal1 box and a label),
# b.gds (the same with a TopMetal1 box and a second label), empty.gds (a top cell
# without shapes) and junk.gds (no GDS at all).
# Usage: $PYTHON_EXE tests/cases/eco2_gds_small_cases.py OUT_DIR
import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for name, extra in (("a.gds", False), ("b.gds", True)):
    layout = db.Layout()
    top = layout.create_cell("block")
    top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
    top.shapes(layout.layer(8, 25)).insert(db.Text("VDD", db.Trans(100, 100)))
    if extra:
        top.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 500, 500))
        top.shapes(layout.layer(8, 25)).insert(db.Text("VSS", db.Trans(200, 200)))
    layout.write(os.path.join(folder, name))
layout = db.Layout()
layout.create_cell("block")
layout.write(os.path.join(folder, "empty.gds"))
with open(os.path.join(folder, "junk.gds"), "w") as handle:
    handle.write("not a stream file\n")
