# ============================================================================
# detail_route.tcl: detailed routing and repair on extracted wires
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl

load_corners $results/5_1_grt.odb $repair_corners
read_wire_model
read_tree_constraints {estimate_parasitics -global_routing}
set_dont_use $tech(dont_use)
set_dont_use [slvt_cells]
lassign [split $signal_layers -] bottom_layer top_layer

# Routing starts only near timing closure.
set start_slack [worst_slack -max -corner SS]
if {$start_slack < -$route_start_miss} {
  error [format "setup misses by %.1f ps at global routing; detailed routing not started" [expr {-$start_slack}]]
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_args [list \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -droute_end_iter      $route_end_iteration]
detailed_route {*}$route_args -output_drc $results/5_2_route_drc.rpt
lassign [count_markers $results/5_2_route_drc.rpt] first_signal first_supply

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Each round extracts, repairs and routes the changes again.
unset_dont_use [slvt_cells]
set_dont_use $tech(dont_use)
unset_dont_use $tech(hold)
repair_routed_timing \
  -setup_margin $tech(margin,route) \
  -hold_margin  $routed_hold_margin \
  -extract_args [list -ext_model_file $rcx_rules] \
  -hold_args    [list -max_buffer_percent $hold_buffer_percent -hold_beyond $routed_hold_beyond \
                       -hold_missed_only] \
  -route_args   $route_args
set_dont_use $tech(dont_use)
set_dont_use [slvt_cells]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $results/5_2_route_drc.rpt
lassign [count_markers $results/5_2_route_drc.rpt] violations supply_only
set faults [check_wiring]
check_placement
write_stage 5_2_route

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage 5_2_route $repair_corners
report_to 5_2_route_checks.rpt {
  puts "router violations    $violations after repair, $first_signal after the first route"
  puts "between supplies     $supply_only"
  puts "wiring faults        $faults"
}
