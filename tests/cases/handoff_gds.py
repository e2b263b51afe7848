import sys

import klayout.db as db

# blk of 20 x 10 um with one lane cell, which is empty when asked
out, empty = sys.argv[1], sys.argv[2] == "empty"
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("blk")
lane = layout.create_cell("dsc_lane")
metal = layout.layer(19, 0)
top.shapes(metal).insert(db.Box(0, 0, 20000, 10000))
if not empty:
    via = layout.create_cell("VIA")
    via.shapes(metal).insert(db.Box(0, 0, 100, 100))
    lane.shapes(metal).insert(db.Box(1000, 1000, 5000, 5000))
    lane.insert(db.CellInstArray(via.cell_index(), db.Trans(2000, 2000)))
top.insert(db.CellInstArray(lane.cell_index(), db.Trans(0, 0)))
layout.write(out)
