"""Writes the layout of the abstract cover cases: a 10 x 5 um cell 'case' with an M5 pin at the
bottom edge (x 2.000 to 2.024, y 0 to 0.6), an M5 supply strap that starts 1.0 um above the edge
(x 5.000 to 5.120), and a wire of another net on M5 in the strap's column below the strap's end
(x 5.048 to 5.072, y 0.1 to 0.7), the pattern that shorted a wire of the top to a tile.

Usage: python3 make_gds.py OUT.gds   (needs the klayout module)
"""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell("case")
m5 = layout.layer(50, 0)
for box in ((2000, 0, 2024, 600), (5000, 1000, 5120, 4500), (5048, 100, 5072, 700)):
    cell.shapes(m5).insert(kdb.Box(*box))
layout.write(sys.argv[1])
