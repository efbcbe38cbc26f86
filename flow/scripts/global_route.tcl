# ============================================================================
# global_route.tcl: global routing and repair on routed estimates
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl

load_corners $results/4_cts.odb $repair_corners
read_wire_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $tech(dont_use)
set_dont_use [slvt_cells]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

block_edge_strips [um $edge_pin_access]
foreach adjustment [lsearch -all -inline -index 0 $layer_adjustments $level] {
  set_global_routing_layer_adjustment {*}[lrange $adjustment 1 end]
}
file delete $results/5_1_grt_congestion.rpt
global_route -congestion_report_file $results/5_1_grt_congestion.rpt
read_tree_constraints {estimate_parasitics -global_routing}
report_to 5_1_grt_before.rpt {
  puts [format "before repair: setup %.1f ps (tns %.1f), hold %.1f ps at SS and %.1f ps at FF" \
          [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
          [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
release_scan_controls
repair_design -slew_margin $design_margin -cap_margin $design_margin
hold_scan_controls
repair_setup_and_hold $tech(margin,grt) $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_placement
estimate_parasitics -global_routing
report_stage 5_1_grt $repair_corners

# Global routing stops with an error on overflow. The congestion file
# lists the gcell edges that exceed the capacity less the adjustments.
set crowded 0
if {[file exists $results/5_1_grt_congestion.rpt]} {
  set crowded [lindex [count_markers $results/5_1_grt_congestion.rpt] 0]
}
report_to 5_1_grt_checks.rpt {
  puts "edges over the adjusted capacity   $crowded"
  puts "antenna violations                 [check_antennas]"
}
write_stage 5_1_grt
