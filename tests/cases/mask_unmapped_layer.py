#!/usr/bin/env python3
# ============================================================================
# mask_unmapped_layer.py: a rectangle on a GDS layer the kit does not name
# ============================================================================

import sys

from mask_edit import add_free_box

add_free_box(sys.argv[1], sys.argv[2], (250, 0))
