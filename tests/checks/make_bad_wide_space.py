#!/usr/bin/env python3
"""Writes a small GDS with TopMetal2 pairs on both sides of the wide-line space rule.

usage: make_bad_wide_space.py OUT.gds   (run with the klayout module)

Only the first pair breaks the rule: two 10 um lines 3 um apart over 200 um.
The others keep to it: 10 um lines 6 um apart, 4 um lines 3 um apart, and
10 um lines 3 um apart over a run of 40 um. The check must find one marker.
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dsr_chip")
metal = layout.layer(134, 0)

pairs = [
    (0.0, 10.0, 3.0, 200.0),
    (100.0, 10.0, 6.0, 200.0),
    (200.0, 4.0, 3.0, 200.0),
    (300.0, 10.0, 3.0, 40.0),
]
for y, width, space, run in pairs:
    top.shapes(metal).insert(db.DBox(0.0, y, run, y + width))
    top.shapes(metal).insert(db.DBox(0.0, y + width + space, run, y + 2 * width + space))

layout.write(sys.argv[1])
