# ============================================================================
# metal_finish.tcl: checks, GDS, netlist and parasitics of the ECO top
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl

load_corners $results/7_1_patch.odb $report_corners
check_placement
check_supplies

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------

# A pin that left a net keeps its via's upper pad, so the wires of those
# nets may end without a pin. Any other marker stops the stage.
set cut_nets [split [string trim [read [open $results/7_1_cut.txt]]] \n]
detailed_route -check_only -output_drc $results/7_metal_drc.rpt
set faults [check_wiring]
set channel [open $results/7_metal_drc.rpt]
set kept_ends 0
set markers {}
foreach marker [lrange [split [string map {"violation type:" \x01} [read $channel]] \x01] 1 end] {
  regexp {^\s*(\S+)} $marker - type
  regexp {srcs:\s*net:(\S+)\s*\n} $marker - source
  if {$type eq "DeadEnd" && [info exists source] && $source in $cut_nets} {
    incr kept_ends
  } else {
    lappend markers [string trim $marker]
  }
  unset -nocomplain source
}
close $channel
set violations [llength $markers]
if {$violations > 0} {
  error "$violations router markers after the metal ECO, such as [lindex $markers 0]"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_stage 7_metal
write_verilog -remove_cells $netlist_skip_cells $results/7_metal.v

set block_args {}
if {[llength $gds_blocks]} {
  set block_args [list -blocks [dict keys $gds_blocks]]
}
write_gds \
  -tech        $gds_layers \
  -cells       [concat $gds_cells [dict values $gds_blocks]] \
  -allow_empty $gds_allow_empty \
  {*}$block_args \
  $results/7_metal.gds

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/7_metal.spef
read_tree_constraints {read_spef $results/7_metal.spef}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 7_metal $report_corners
report_to 7_metal_checks.rpt {
  puts "router markers       $violations"
  puts "kept wire ends       $kept_ends"
  puts "wiring faults        $faults (the kept ends among them)"
}
