# ============================================================================
# views.tcl: routed partition's LEF and timing view of one corner
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

set corner $::env(CORNER)
set final  $::env(FINAL)
load_stage $results/$final.odb $corner

# One corner a session, because a session with several corners loaded
# writes the slow clock-to-output into every view. The SDC leaves out the
# ports' driving cells, which would otherwise be counted into every arc.
# The scan arcs stay, and the top's case analysis turns them off.
set ::writing_views    1
set ::clock_tree_built 1
read_constraints $::env(SDC)
release_scan_controls
read_spef $results/$final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}

report_to ${level}_$corner.rpt {
  report_clock_latency
}
