#!/usr/bin/env python3
"""Writes a small layout whose inverter input carries a long Metal2 wire, and its DEF.

usage: make_bad_antenna.py CELLS.gds IO.gds OUT.gds OUT.def   (run with the klayout module)

The top cell holds one output pad at the origin and, above it, an inverter
whose input pin gets a Via1 and a 500 um Metal2 wire with no diffusion on the
net, which the strict antenna deck must flag. The DEF gives the pad for the
report's pad table.
"""
import sys

import klayout.db as db

cells_gds, io_gds, out_gds, out_def = sys.argv[1:5]
layout = db.Layout()
layout.dbu = 0.001
layout.read(cells_gds)
layout.read(io_gds)
top = layout.create_cell("dsr_chip")


def place(name, x, y):
    cell = layout.cell(name)
    if cell is None:
        sys.exit("make_bad_antenna.py: no cell " + name)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))


place("sg13g2_IOPadOut16mA", 0.0, 0.0)
place("sg13g2_inv_1", 300.0, 300.0)

# input pin A of the inverter lies at 0.31..0.625 x 1.52..1.85 um
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
top.shapes(via1).insert(db.DBox(300.3725, 301.59, 300.5625, 301.78))
top.shapes(metal2).insert(db.DBox(300.27, 301.49, 300.67, 801.49))

# only the new top cell and what it uses are written
options = db.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(out_gds, options)

with open(out_def, "w") as file:
    file.write("VERSION 5.8 ;\nDESIGN dsr_chip ;\nUNITS DISTANCE MICRONS 1000 ;\n"
               "DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;\n"
               "COMPONENTS 1 ;\n    - u_pad_bad sg13g2_IOPadOut16mA + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n"
               "NETS 1 ;\n    - bad_net ( u_pad_bad c2p ) ;\nEND NETS\nEND DESIGN\n")
print("make_bad_antenna.py: wrote", out_gds, "and", out_def)
