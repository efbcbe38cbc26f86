# ============================================================================
# spare_dont_touch_dropped.sed: a spare cell and a tie net without dont_touch
# ============================================================================

/^instance \+spare_g00_NAND2x1_0$/d
/^net \+spare_g01_tie$/d
