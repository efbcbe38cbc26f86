# ============================================================================
# stage_unconstrained.sdc: slice constraints with one output left untimed
# ============================================================================

source flow/constraints/rlp_slice.func.sdc
unset_output_delay -clock [get_clocks clk_core] [get_ports word_valid]
