# ============================================================================
# rlp_top.common.sdc: budgets and exceptions shared by both modes
# ============================================================================

# Sourced by rlp_top.func.sdc and rlp_top.shift.sdc after they set mode,
# core_period and reg_period and create the clocks. Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have only a typical view, so their own arcs get 10% each way.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late  -cell_delay 1.10 $srams
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# Timing views of a block are written without the driver, which would
# otherwise be counted into every arc of the view.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside  [at_mean_arrival clk_reg]

# ----------------------------------------------------------------------------
# clk_core: decoder streams
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports -filter "direction == input"  {key_* pay_*}]
set stream_outputs [get_ports -filter "direction == output" {key_* pay_*}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $stream_inputs
set_input_delay  {*}$core_outside -min 0                             $stream_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $stream_outputs
set_output_delay {*}$core_outside -min 0                             $stream_outputs

# ----------------------------------------------------------------------------
# clk_core: page-write port
# ----------------------------------------------------------------------------

set page_inputs  [get_ports -filter "direction == input"  page_*]
set page_outputs [get_ports -filter "direction == output" page_*]
set_input_delay  {*}$core_outside -max [expr {0.65 * $core_period}] $page_inputs
set_input_delay  {*}$core_outside -min 0                             $page_inputs
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $page_outputs
set_output_delay {*}$core_outside -min 0                             $page_outputs

# ----------------------------------------------------------------------------
# clk_reg: register port
# ----------------------------------------------------------------------------

set register_inputs  [get_ports -filter "direction == input"  reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay  {*}$reg_outside -max [expr {0.50 * $reg_period}] $register_inputs
set_input_delay  {*}$reg_outside -min 0                            $register_inputs
set_output_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] $register_outputs
set_output_delay {*}$reg_outside -min 0                            $register_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside  0 [get_ports rst_reg_n]

# Both resets are asynchronous and sampled only by two-flop synchronizers.
# Their wires are bounded by one clk_core period, the faster of the clocks
# that sample them, and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a four-phase handshake
# through two-flop synchronizers, with its data held until acknowledged, so
# each path is bounded by one clk_core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside 0 [get_ports {scan_en scan_mode}]

# Bit 3 of the top's own chains is the clk_reg chain. In functional mode the
# chains carry nothing, so their ports keep only a nominal 10% of the period.
if {$mode eq "shift"} {
  set scan_share 0.50
} else {
  set scan_share 0.10
}
set core_scan_inputs  [get_ports {scan_top_in[0] scan_top_in[1] scan_top_in[2] scan_s*_in*}]
set core_scan_outputs [get_ports {scan_top_out[0] scan_top_out[1] scan_top_out[2] scan_s*_out*}]
set reg_scan_inputs   [get_ports {scan_top_in[3]}]
set reg_scan_outputs  [get_ports {scan_top_out[3]}]
set_input_delay  {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0                                   $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0                                   $core_scan_outputs
set_input_delay  {*}$reg_outside  -max [expr {$scan_share * $reg_period}]  $reg_scan_inputs
set_input_delay  {*}$reg_outside  -min 0                                   $reg_scan_inputs
set_output_delay {*}$reg_outside  -max [expr {$scan_share * $reg_period}]  $reg_scan_outputs
set_output_delay {*}$reg_outside  -min 0                                   $reg_scan_outputs
