# Writes a GDS of one inverter whose input pin carries a 300 um Metal1 wire: about
# 400 times its gate area, over the limit of 200. With diode_on_metal2, an antenna
# diode joins the wire's far end through a Metal2 strap, which protects the gate in
# the kit's deck but not at Metal1 in the strict one.
# Usage: $PYTHON_EXE tests/cases/eco2_antenna_long_wire.py CELLS.gds OUT.gds [diode_on_metal2]
import sys

import klayout.db as db

cells_gds, target = sys.argv[1:3]
with_diode = sys.argv[3:] == ["diode_on_metal2"]
library = db.Layout()
library.read(cells_gds)

layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_case")


def place(name, x):
    source = library.cell(name)
    if source is None:
        sys.exit(f"no {name} in {cells_gds}")
    cell = layout.create_cell(name)
    cell.copy_tree(source)
    top.insert(db.CellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))


metal1 = top.shapes(layout.layer(8, 0))
via1 = top.shapes(layout.layer(19, 0))
metal2 = top.shapes(layout.layer(10, 0))

# Input pin A lies at x 0.31 to 0.625 um, y 1.52 to 1.85 um.
place("sg13g2_inv_1", 0.0)
metal1.insert(db.DBox(-300.0, 1.52, 0.45, 1.85))

# The diode's pin A holds x 0.38 to 0.63 um, y 1.13 to 2.68 um of its cell.
if with_diode:
    place("sg13g2_antennanp", -340.0)
    via1.insert(db.DBox(-339.595, 1.6, -339.405, 1.79))
    via1.insert(db.DBox(-299.8, 1.6, -299.61, 1.79))
    metal2.insert(db.DBox(-339.7, 1.5, -299.5, 1.9))
layout.write(target)
print(f"written {target}{' with a diode on Metal2' if with_diode else ''}")
