import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.005
top = layout.create_cell("mvc_top")
partition = layout.create_cell("mvc_window")
via = layout.create_cell("VIA_Via3_XY")
boundary = layout.layer(189, 4)
metal3 = layout.layer(30, 0)
metal4 = layout.layer(50, 0)
via3 = layout.layer(49, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)


partition.shapes(boundary).insert(box(0, 0, 100, 100))
# a patch that stands alone, and one on the pad of a via cell
partition.shapes(metal4).insert(box(50, 50, 50.2, 50.57))
partition.shapes(metal4).insert(box(60, 50, 60.2, 50.57))
via.shapes(metal3).insert(box(-0.145, -0.1, 0.145, 0.1))
via.shapes(via3).insert(box(-0.095, -0.095, 0.095, 0.095))
via.shapes(metal4).insert(box(-0.105, -0.145, 0.105, 0.145))
partition.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(60.1, 50.57))))
top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(db.DVector(20, 20))))
layout.write(sys.argv[1])
