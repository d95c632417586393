#!/usr/bin/env python3
# TopMetal2 test layouts

import sys

import klayout.db as db

# Write two small layouts: one with TopMetal2 lines, one with TopMetal1 only
output_bad = sys.argv[1]
output_clean = sys.argv[2]


def rectangle(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


# Three pairs of TopMetal2 lines, of which only the first breaks TM2.bR
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_case")
metal = layout.layer(134, 0)

# Place a 10 um strap 3 um beside a 2 um line over 80 um
rectangle(top, metal, 0, 0, 10, 100)
rectangle(top, metal, 13, 10, 15, 90)

# Place the same pair 6 um apart
rectangle(top, metal, 100, 0, 110, 100)
rectangle(top, metal, 116, 10, 118, 90)

# Place it 3 um apart over only 40 um
rectangle(top, metal, 200, 0, 210, 100)
rectangle(top, metal, 213, 30, 215, 70)
layout.write(output_bad)

# TopMetal1 straps only
clean = db.Layout()
clean.dbu = 0.001
top = clean.create_cell("topmetal1_case")
strap = clean.layer(126, 0)
rectangle(top, strap, 0, 0, 10, 100)
rectangle(top, strap, 13, 10, 15, 90)
clean.write(output_clean)
print(f"topmetal2_layout: wrote {output_bad} and {output_clean}")
