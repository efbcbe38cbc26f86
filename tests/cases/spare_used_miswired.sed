# ============================================================================
# spare_used_miswired.sed: a used spare gate's input on another net
# ============================================================================

# A2 of the used AOI22 in coreregs goes onto net6601 beside A1, where its
# row gives eco_no_row_event. Edits a DEF with the patch applied, whose
# changed nets are written on one line each.
s/ ( spare_coreregs_AOI22x1_0 A2 )//
/^    - net6601 /s/ + USE / ( spare_coreregs_AOI22x1_0 A2 ) + USE /
