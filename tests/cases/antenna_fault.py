# a gate on a long Metal1 wire with no diode, which the antenna check must flag
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_fault")

activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
cont = layout.layer(6, 0)
metal1 = layout.layer(8, 0)

cell.shapes(activ).insert(db.DBox(0.0, 0.0, 1.0, 0.6))
cell.shapes(gatpoly).insert(db.DBox(0.45, -0.3, 0.58, 1.6))
cell.shapes(gatpoly).insert(db.DBox(0.3, 1.2, 0.73, 1.6))
cell.shapes(cont).insert(db.DBox(0.42, 1.31, 0.58, 1.47))
cell.shapes(metal1).insert(db.DBox(0.35, 1.24, 400.0, 1.54))

layout.write(sys.argv[1])
