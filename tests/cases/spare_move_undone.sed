# ============================================================================
# spare_move_undone.sed: a moved pin left on its old net
# ============================================================================

# The pin of the patch's last move row stays on its old net. The self-test
# fills in the row's instance, pin and old net, so that the case follows the
# patch. Edits a DEF with the patch applied, whose changed nets are written
# on one line each.
s/ ( @INSTANCE@ @PIN@ )//
/^    - @OLD@ /s/ + USE / ( @INSTANCE@ @PIN@ ) + USE /
