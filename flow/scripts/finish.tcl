# ============================================================================
# finish.tcl: fillers, final database, DEF, netlist, GDS and parasitics
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl

load_corners $results/5_2_route.odb $report_corners
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $finish_fillers
global_connect
check_placement
check_supplies

# every row filled, taps kept
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
set taps      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[$master getName] eq $tech(tap)} {
    incr taps
  }
}
set empty [expr {($row_area - $cell_area) / [um 1] / [um 1]}]
if {$empty > 0.01 || $taps == 0} {
  error [format "%.2f um2 of the rows left empty, %d tap cells" $empty $taps]
}

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $results/6_final_drc.rpt
lassign [count_markers $results/6_final_drc.rpt] violations supply_only
set faults [check_wiring]
if {$violations > 0 || $faults > 0} {
  error "$violations router violations and $faults wiring faults after the fillers"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The DEF and the GDS are written before extraction, which drops the
# router's patches from the session.
write_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells $netlist_skip_cells $results/6_final.v

set block_args {}
if {[llength $gds_blocks]} {
  set block_args [list -blocks [dict keys $gds_blocks]]
}
write_gds \
  -tech        $gds_layers \
  -cells       [concat $gds_cells [dict values $gds_blocks]] \
  -allow_empty $gds_allow_empty \
  {*}$block_args \
  $results/6_final.gds

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final.spef
read_tree_constraints {read_spef $results/6_final.spef}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 6_final $report_corners

# The mean register arrival of each clock, against which the ports are
# budgeted, and the arrival at each hardened block's clock pins, which
# the top's tree sets early by the block's own insertion delay.
report_to 6_final_clocks.rpt {
  foreach clock [all_clocks] {
    foreach corner $report_corners {
      puts [format "%-8s %-3s mean register arrival %6.1f ps" [get_name $clock] $corner \
              [mean_clock_arrival [get_name $clock] $corner]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [dict keys $gds_blocks]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        foreach corner $report_corners {
          puts "[get_full_name $pin] $corner"
          report_arrival -scene $corner -digits 1 $pin
        }
      }
    }
  }
}
report_to 6_final_checks.rpt {
  puts "router violations    $violations"
  puts "between supplies     $supply_only"
  puts "wiring faults        $faults"
  puts "tap cells            $taps"
  puts [format "empty row area       %.2f um2" $empty]
}
