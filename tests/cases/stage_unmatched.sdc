# ============================================================================
# stage_unmatched.sdc: slice constraints with an exception on no port
# ============================================================================

source flow/constraints/rlp_slice.func.sdc
set_false_path -from [get_ports word_ready]
