#!/usr/bin/env python3
# ============================================================================
# mask_extra_m5.py: one M5 rectangle added to a GDS
# ============================================================================

import sys

from mask_edit import add_free_box

add_free_box(sys.argv[1], sys.argv[2], (50, 0))
