# ============================================================================
# rlp_slice.common.sdc: budgets shared by both modes
# ============================================================================

# Sourced by rlp_slice.func.sdc and rlp_slice.shift.sdc after they set mode
# and core_period and create the clock. Times in ps, loads in fF.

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

# Timing views of the partition are written without the driver, which would
# otherwise be counted into every arc of the view.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# clk_core: pieces, words and reset
# ----------------------------------------------------------------------------

# The top takes 70% of the period outside the partition's pins. The reset
# comes from the top's distribution registers and is timed like a piece.
set slice_inputs  [get_ports -filter "direction == input"  {piece_* word_* rst_core_n}]
set slice_outputs [get_ports -filter "direction == output" {piece_* word_*}]
set_input_delay  {*}$core_outside -max [expr {0.70 * $core_period}] $slice_inputs
set_input_delay  {*}$core_outside -min 0                             $slice_inputs
set_output_delay {*}$core_outside -max [expr {0.70 * $core_period}] $slice_outputs
set_output_delay {*}$core_outside -min 0                             $slice_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside 0 [get_ports {scan_en scan_mode}]

# In functional mode the chains carry nothing, so their ports keep only a
# nominal 10% of the period.
if {$mode eq "shift"} {
  set scan_share 0.50
} else {
  set scan_share 0.10
}
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_outside -max [expr {$scan_share * $core_period}] $scan_inputs
set_input_delay  {*}$core_outside -min 0                                   $scan_inputs
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0                                   $scan_outputs
