#!/usr/bin/env python3
"""Two small GDS files that differ on M2 and on layer 31/0, which the kit's layer properties don't name."""
import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for name, offset in (("first.gds", 0), ("second.gds", 400)):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("ocarina_frc")
    top.shapes(layout.layer(20, 0)).insert(db.Box(offset, 0, offset + 288, 72))
    top.shapes(layout.layer(31, 0)).insert(db.Box(0, 0, 1000 + offset, 1000))
    top.shapes(layout.layer(19, 0)).insert(db.Box(0, 2000, 72, 2288))
    layout.write(os.path.join(folder, name))
