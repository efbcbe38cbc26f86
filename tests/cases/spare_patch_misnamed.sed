# ============================================================================
# spare_patch_misnamed.sed: patch rows naming the wrong kind of cell
# ============================================================================

# One spare row names the logic cell _18790_, and one move row names the
# spare spare_regblock_NAND2x1_1.
/^spare /s/ spare_regblock_NAND2x1_0 \(.*\) A / _18790_ \1 A /
/^move /s/ _18777_ / spare_regblock_NAND2x1_1 /
