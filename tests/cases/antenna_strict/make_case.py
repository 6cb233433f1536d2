import os
import sys

import klayout.db as db

case, out = sys.argv[1:3]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

library = db.Layout()
library.read(kit)
layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_case")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(library.cell("sg13g2_inv_1"))

metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)


def place(x, y):
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(x, y)))


def box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


# A 400 um Metal1 plate on the input A of an inverter at the origin
place(0, 0)
box(metal1, -400.0, 1.52, 0.625, 1.85)

if case == "high_driver":
    # A second inverter's output joins the plate through Metal2 only
    place(20.0, 0)
    box(via1, 20.88, 2.5, 21.07, 2.69)
    box(metal2, -5.0, 2.45, 21.2, 2.75)
    box(metal2, -5.0, 1.5, -4.6, 2.75)
    box(via1, -4.9, 1.6, -4.71, 1.79)
elif case == "low_driver":
    # A second inverter's output crosses the plate on Metal1
    place(-20.0, -0.36)
elif case != "plate":
    sys.exit("unknown case " + case)

layout.write(out)
