# rlp_slice: the hardened partition, four copies in rlp_top
kind = "block"
kit = "asap7"

# planned 24,000 instances; the ceiling is twice that
cells = 48000

[limits]
# the 3% static drop per rail is shared: 0.5% inside a slice, 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SS, 0.63 V, 100 C is the specification's corner for every target
corner = "SS"
# estimate from the SRAM's abstract model
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: synthesized cells with their scan flops and the two
# SRAMs at 54% starting utilization (14,658 um2), with 1% for the floorplan's rounding
[[goal]]
figure = "die_area_um2"
max = 14800
