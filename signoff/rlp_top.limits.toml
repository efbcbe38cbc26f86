# rlp_top: the shared top with four rlp_slice partitions
kind = "block"
kit = "asap7"

# planned 12,000 instances of its own; the ceiling is twice that
cells = 24000

[limits]
# the 3% static drop per rail is shared: 0.5% inside a slice, 2.5% at the top
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SS, 0.63 V, 100 C is the specification's corner for every target
corner = "SS"
# estimate from the SRAM's abstract model
macro_mw.fakeram_256x128 = 4.0

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# decoder streams
[[timing.port]]
name = ["key_*", "pay_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# page-write port: the bridge sits across the die
[[timing.port]]
name = ["page_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# register port, on its own clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: one piece a cycle
[[goal]]
figure = "bench_pieces_per_cycle"
min = 0.99

# uncontended key run to slice input, over every run that prints it
[[goal]]
figure = "bench_max_key_latency_cycles"
max = 7

# outline at RTL freeze: four partitions at 54% starting utilization, the
# 12 um plain channel and the top's columns (93,432 um2), with 1% for rounding
[[goal]]
figure = "die_area_um2"
max = 94400
