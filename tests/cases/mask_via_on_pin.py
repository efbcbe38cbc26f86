#!/usr/bin/env python3
# ============================================================================
# mask_via_on_pin.py: a new V1 cut on a cell pin, as the ECO draws it
# ============================================================================

import sys

import klayout.db as db
from mask_edit import add_box, open_layout, touches

M1 = (19, 0)
V1 = (21, 0)
CUT_UM = 0.018
CELL_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")


# The cut and its M1 landing are drawn in the top cell, inside an M1 shape
# of a placed cell and away from any V1, so that only V1 may change.
def landing_box(layout, top):
    cut = round(CUT_UM / layout.dbu)
    shapes = layout.begin_shapes(top, layout.find_layer(*M1))
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_box() and shapes.cell().name.endswith(CELL_SUFFIXES):
            pin = shape.box.transformed(shapes.trans())
            center = pin.center()
            landing = db.Box(center.x - cut // 2, center.y - cut // 2, center.x + cut // 2, center.y + cut // 2)
            clear = not touches(layout, top, V1, landing.enlarged(4 * cut, 4 * cut))
            if pin.contains(landing.p1) and pin.contains(landing.p2) and clear:
                return landing
        shapes.next()
    sys.exit("mask_via_on_pin: no cell pin on M1 without a V1 cut nearby")


layout, top = open_layout(sys.argv[1])
landing = landing_box(layout, top)
add_box(layout, top, M1, landing)
add_box(layout, top, V1, landing)
layout.write(sys.argv[2])
