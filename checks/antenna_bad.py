# A gate on a long Metal1 line without a diode, for the antenna check's bad-input run
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
layers = {name: layout.layer(number, 0) for name, number in {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8}.items()}


def box(layer, left, bottom, right, top_edge):
    top.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top_edge))


# One transistor, its gate 0.13 um by 1 um
box("Activ", 0.0, 0.0, 1.0, 1.0)
box("GatPoly", 0.435, -0.3, 0.565, 1.6)
box("GatPoly", 0.3, 1.3, 0.7, 1.7)
box("Cont", 0.42, 1.42, 0.58, 1.58)

# About 1,000 um2 of Metal1 on the gate alone
box("Metal1", 0.35, 1.35, 0.65, 1.65)
box("Metal1", 0.35, 1.5, 2000.35, 2.0)
layout.write(sys.argv[1])
print(f"antenna_bad: written {sys.argv[1]}")
