# ============================================================================
# eco_route.tcl: routing of the edited nets and repair on extracted wires
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl

load_corners $results/7_2_place.odb $repair_corners
read_edit
read_wire_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $tech(dont_use)
set_dont_use [slvt_cells]
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The edge strips' blockages are in the database since global routing.
# The router keeps the sound wire of the start layout. It adds branches to
# new pins and trims the wire of pins that left a net rather than routing
# those nets anew, and it moves other wires only to make way.
foreach adjustment $layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
global_route -start_incremental
global_route -end_incremental

set route_args [list \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -droute_end_iter      $route_end_iteration]
detailed_route {*}$route_args -output_drc $results/7_3_route_drc.rpt
lassign [count_markers $results/7_3_route_drc.rpt] first_signal first_supply

read_tree_constraints {extract_parasitics -for_timing -ext_model_file $rcx_rules}
report_to 7_3_route_before.rpt {
  puts [format "before repair: setup %.1f ps (tns %.1f), hold %.1f ps at SS and %.1f ps at FF" \
          [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
          [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# As after the first route, every end that misses setup or the hold margin
# is repaired, wherever it lies.
lock_start_cells
keep_start_cells
set before [cell_names]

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

free_start_cells
release_start_cells

lassign [name_repair_cells $before] hold_count repair_count
puts "eco route: repair added $hold_count hold cells and $repair_count other cells"

# The repair's last route can leave a ring of wire, which the router's
# own count passes but check_wiring counts and the final step refuses.
if {[check_wiring] > 0} {
  finish_route
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $results/7_3_route_drc.rpt
lassign [count_markers $results/7_3_route_drc.rpt] violations supply_only
set faults [check_wiring]
check_placement
write_stage 7_3_route

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage 7_3_route $repair_corners
report_to 7_3_route_checks.rpt {
  puts "router violations    $violations after repair, $first_signal after the first route"
  puts "between supplies     $supply_only"
  puts "wiring faults        $faults"
  puts "hold cells added     $hold_count"
  puts "other cells added    $repair_count"
}
