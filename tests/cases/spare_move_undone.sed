# ============================================================================
# spare_move_undone.sed: a moved pin left on its old net
# ============================================================================

# A2 of _18776_ stays on _10767_, where its move row takes it to _10757_.
# Edits a DEF with the patch applied, whose changed nets are written on
# one line each.
s/ ( _18776_ A2 )//
/^    - _10767_ /s/ + USE / ( _18776_ A2 ) + USE /
