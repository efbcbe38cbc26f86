# ============================================================================
# spare_move_undone.sed: a moved pin left on its old net
# ============================================================================

# A1 of _18791_ stays on _10784_, where its move row takes it to
# eco_id_bit1. Edits a DEF with the patch applied, whose changed nets are
# written on one line each.
s/ ( _18791_ A1 )//
/^    - _10784_ /s/ + USE / ( _18791_ A1 ) + USE /
