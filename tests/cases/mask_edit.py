#!/usr/bin/env python3
# ============================================================================
# mask_edit.py: shape edits for the mask list's test inputs
# ============================================================================

import sys

import klayout.db as db


def open_layout(source):
    layout = db.Layout()
    layout.read(source)
    return layout, layout.top_cell()


def touches(layout, top, gds_layer, box):
    index = layout.find_layer(*gds_layer)
    return index is not None and not layout.begin_shapes_overlapping(top, index, box).at_end()


# Every layer of the list must be clear of the box by the margin, so that the
# new rectangle cannot merge into a shape that is already drawn.
def free_box(layout, top, gds_layers, size_um, margin_um=0.2):
    size = round(size_um / layout.dbu)
    margin = round(margin_um / layout.dbu)
    outline = top.bbox()
    steps = 40
    for row in range(1, steps):
        for column in range(1, steps):
            x = outline.left + outline.width() * column // steps
            y = outline.bottom + outline.height() * row // steps
            box = db.Box(x, y, x + size, y + size)
            if not any(touches(layout, top, layer, box.enlarged(margin, margin)) for layer in gds_layers):
                return box
    sys.exit(f"mask_edit: no free {size_um} um square on {gds_layers}")


def add_box(layout, top, gds_layer, box):
    top.shapes(layout.layer(*gds_layer)).insert(box)
    print(f"mask_edit: {gds_layer[0]}/{gds_layer[1]} rectangle at {box.to_dtype(layout.dbu)} um in {top.name}")


def add_free_box(source, target, gds_layer, size_um=0.2):
    layout, top = open_layout(source)
    add_box(layout, top, gds_layer, free_box(layout, top, [gds_layer], size_um))
    layout.write(target)
