#!/usr/bin/env python3
# TopMetal2 spacing case

import sys

import klayout.db as kdb

# Lines as x0, y0, x1, y1 in um
LINES = [
    # 10 um line with a 3 um line 4 um above it over 100 um: one violation
    (0, 0, 200, 10),
    (20, 14, 120, 17),
    # 3 um line 4 um below the same line, but over only 40 um
    (0, -7, 40, -4),
    # two 10 um lines 6 um apart
    (0, 40, 200, 50),
    (0, 56, 200, 66),
    # two lines of exactly 5 um, 4 um apart, which the rule leaves alone
    (0, 100, 200, 105),
    (0, 109, 200, 114),
    # two 10 um lines 4.5 um apart over 60 um: the second violation
    (0, 150, 200, 160),
    (50, 164.5, 110, 174.5),
]

if len(sys.argv) != 2:
    sys.exit("usage: make_case.py OUTPUT.gds")

# Draw the lines on TopMetal2
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close")
layer = layout.layer(134, 0)
for x0, y0, x1, y1 in LINES:
    top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))
layout.write(sys.argv[1])
print(f"TopMetal2 spacing case written to {sys.argv[1]}, two violations (4.0 and 4.5 um) expected")
