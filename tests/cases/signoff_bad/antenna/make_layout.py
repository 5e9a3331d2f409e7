"""Three gates under a 20 x 5 um Metal4 plate each (about 770 times the gate area), for scripts/antenna_strict.py.

The gate at x = 0 has no diode, the one at x = 300 has a diode joined by
Metal1, and the one at x = 600 has a diode that only Metal5 joins. The check
must mark the first and the third on Metal4 and leave the second.
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.005
top = layout.create_cell("antenna_case")
layers = {name: layout.layer(number, 0) for name, number in {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29,
    "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66, "Metal5": 67}.items()}


def box(name, x0, y0, x1, y1):
    top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))


def stack(x, y, last):
    """A 0.5 um square pad on each metal from Metal1 to last, with a via between each pair."""
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
    for name in order[:order.index(last) + 1]:
        size = 0.1 if name.startswith("Via") else 0.25
        box(name, x - size, y - size, x + size, y + size)


def gate(x):
    # a 0.13 x 1.0 um gate, its poly led out onto the field to a contact
    box("Activ", x, 0, x + 1.0, 1.0)
    box("GatPoly", x + 0.435, -0.2, x + 0.565, 3.0)
    box("GatPoly", x + 0.25, 2.5, x + 0.75, 3.0)
    box("Cont", x + 0.41, 2.66, x + 0.59, 2.84)
    stack(x + 0.5, 2.75, "Metal4")
    box("Metal4", x, 2.5, x + 20, 7.5)


def diode(x, last):
    box("Activ", x, 30, x + 1.0, 31.0)
    box("Cont", x + 0.41, 30.41, x + 0.59, 30.59)
    stack(x + 0.5, 30.5, last)


gate(0)
gate(300)
diode(300, "Metal1")
box("Metal1", 300.25, 2.5, 300.75, 30.75)
gate(600)
diode(600, "Metal5")
stack(600.5, 2.75, "Metal5")
box("Metal5", 600.25, 2.5, 600.75, 30.75)
layout.write(sys.argv[1])
