"""Writes a small GDS (top cell drc_bad_m2) for make drc-full-bad: five M2 wires 18 nm wide on the
36 nm track pitch, the middle one drawn 12 nm wide, which breaks M2.W.1 and nothing else.

Usage: python3 tests/cases/drc_bad_m2.py OUT.gds
"""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("drc_bad_m2")
m2 = layout.layer(20, 0)


def units(microns):
    return round(microns / layout.dbu)


for track in range(5):
    centre = 0.036 * track + 0.009
    width = 0.012 if track == 2 else 0.018
    top.shapes(m2).insert(kdb.Box(0, units(centre - width / 2), units(2.0), units(centre + width / 2)))

layout.write(sys.argv[1])
