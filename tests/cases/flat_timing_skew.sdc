# ============================================================================
# flat_timing_skew.sdc: clk_core with 300 ps of uncertainty
# ============================================================================

# Read after the top's functional constraints. The uncertainty exceeds the
# slack of every slice edge, so flat timing must fail setup and hold.
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold  300 [get_clocks clk_core]
