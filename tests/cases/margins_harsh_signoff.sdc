# ============================================================================
# margins_harsh_signoff.sdc: sign-off with 100 ps more setup uncertainty
# ============================================================================

# Read after the slice's functional constraints at the final stage only.
# Endpoints that met the earlier stages with their margins then fail.
set_clock_uncertainty -setup 127 [get_clocks clk_core]
