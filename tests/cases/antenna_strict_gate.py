# ============================================================================
# antenna_strict_gate.py
# Writes the strict antenna check's bad case: one transistor whose gate
# joins a long Metal2 wire with no diode, a ratio of about 298 against 200
# ============================================================================
# Layers are the kit's drawing layers: Activ 1/0, GatPoly 5/0, Cont 6/0,
# Metal1 8/0, Via1 19/0 and Metal2 10/0. The source and drain carry no
# contact, so nothing but the wire joins the gate.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_strict_gate")


def draw(layer, datatype, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))


draw(1, 0, 0.0, 0.0, 1.0, 2.0)       # Activ
draw(5, 0, 0.4, -0.5, 0.6, 3.0)      # GatPoly: a 0.2 x 2.0 um gate, out onto the field
draw(6, 0, 0.41, 2.6, 0.57, 2.76)    # Cont on the poly over the field
draw(8, 0, 0.3, 2.5, 0.7, 2.9)       # Metal1
draw(19, 0, 0.4, 2.6, 0.59, 2.79)    # Via1
draw(10, 0, 0.3, 2.5, 0.7, 300.0)    # Metal2: 119 um2 over 0.4 um2 of gate
layout.write(sys.argv[1])
