# ============================================================================
# abstract.tcl: partition LEF and timing view of one corner
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

set corner $::env(CORNER)
load_stage $results/3_place.odb $corner

# The view is written without the ports' driving cells, because the clock
# port's driver would otherwise be counted into every arc. It keeps the
# scan arcs, which the top's own case analysis turns off in functional
# mode.
set ::writing_views 1
read_constraints $::env(SDC)
release_scan_controls
read_parasitics_model
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
