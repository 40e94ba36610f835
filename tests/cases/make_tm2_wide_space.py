#!/usr/bin/env python3
# Cases for the TM2.bR check (checks/tm2_wide_space.py), one layout with two
# top cells:
#   tm2_wide_space     must fail: two TopMetal2 lines 10 um wide and 200 um
#                      long, 4.0 um apart, where the rule asks for 5.0 um
#   tm2_wide_space_ok  must pass: lines 5.0 um wide 4.0 um apart, 10 um
#                      lines 4.0 um apart over a run of 40 um, 10 um lines
#                      5.0 um apart, and 10 um lines 4.0 um apart inside IND
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
tm2 = layout.layer(134, 0)
ind = layout.layer(27, 0)

bad = layout.create_cell("tm2_wide_space")
bad.shapes(tm2).insert(db.DBox(0, 0, 200, 10))
bad.shapes(tm2).insert(db.DBox(0, 14, 200, 24))

ok = layout.create_cell("tm2_wide_space_ok")
ok.shapes(tm2).insert(db.DBox(0, 0, 200, 5))
ok.shapes(tm2).insert(db.DBox(0, 9, 200, 14))
ok.shapes(tm2).insert(db.DBox(0, 100, 40, 110))
ok.shapes(tm2).insert(db.DBox(0, 114, 40, 124))
ok.shapes(tm2).insert(db.DBox(0, 200, 200, 210))
ok.shapes(tm2).insert(db.DBox(0, 215, 200, 225))
ok.shapes(tm2).insert(db.DBox(0, 300, 200, 310))
ok.shapes(tm2).insert(db.DBox(0, 314, 200, 324))
ok.shapes(ind).insert(db.DBox(-10, 290, 210, 334))
layout.write(sys.argv[1])
