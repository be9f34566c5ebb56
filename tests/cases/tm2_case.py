# TopMetal2 case for the TopMetal2 check

import sys
import klayout.db as db

# Draw two 6 um lines 4 um apart over a run of 60 um, which breaks TM2.bR
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
layer = layout.layer(134, 0)
top.shapes(layer).insert(db.Box(0, 0, 6000, 60000))
top.shapes(layer).insert(db.Box(10000, 0, 16000, 60000))
layout.write(sys.argv[1])
print("tm2_case: wrote", sys.argv[1])
