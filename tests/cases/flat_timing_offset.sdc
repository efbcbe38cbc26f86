# ============================================================================
# flat_timing_offset.sdc: u_slice0's clock tree made twice as slow
# ============================================================================

# Read after the top's functional constraints. Doubling the delay of the
# slice's own clock buffers clocks its registers some 200 ps after the
# top's registers beside them, far beyond the tree's skew bound, so flat
# timing must fail on the edge clock offset.
set_timing_derate -early -cell_delay 2.0 [get_cells u_slice0/clkbuf_*]
set_timing_derate -late  -cell_delay 2.0 [get_cells u_slice0/clkbuf_*]
