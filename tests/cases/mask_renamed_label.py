#!/usr/bin/env python3
# ============================================================================
# mask_renamed_label.py: one M5 pin label renamed in place
# ============================================================================

import sys

import klayout.db as db
from mask_edit import open_layout

M5_LABEL = (50, 2)

layout, top = open_layout(sys.argv[1])
index = layout.find_layer(*M5_LABEL)
labels = list(top.shapes(index).each(db.Shapes.STexts)) if index is not None else []
if not labels:
    sys.exit("mask_renamed_label: no M5 label in the top cell")

label = labels[0]
old = label.text_string
label.text_string = old + "_renamed"
print(f"mask_renamed_label: {old} renamed to {label.text_string} in {top.name}")
layout.write(sys.argv[2])
