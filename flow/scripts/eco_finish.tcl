# ============================================================================
# eco_finish.tcl: fillers, checks against the start layout and outputs
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl

load_corners $results/7_3_route.odb $report_corners
read_edit
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Rows of the new cells, as spans along x
set spans [dict create]
foreach inst [$block getInsts] {
  if {[is_new_cell $inst]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The start layout's fillers go back by name and place, but where a new
# cell now stands. New fillers close the gaps left around the new cells.
set removed_fillers {}
set restored 0
foreach line [read_lines $results/7_2_fillers.txt] {
  lassign [split $line " "] name master x y orient
  set lib_master [$db findMaster $master]
  set right [expr {$x + [$lib_master getWidth]}]
  set covered 0
  if {[dict exists $spans $y]} {
    foreach span [dict get $spans $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend removed_fillers "$line filler"
    continue
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setSourceType DIST
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix $eco_filler_prefix $finish_fillers
global_connect
check_placement
check_supplies
puts "eco finish: $restored fillers back in place, [llength $removed_fillers] under new cells"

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
# Start layout
# ----------------------------------------------------------------------------

# Every cell of the start layout but those the netlist step removed stands
# where it stood, with its master and orientation.
set removed_logic [lmap line [read_lines $results/7_1_removed.txt] {string cat $line " logic"}]
set gone [dict create]
foreach line $removed_logic {
  dict set gone [db_name [lindex [split $line " "] 0]] 1
}
set moved {}
set start_count 0
foreach line [read_lines $results/7_1_start_cells.txt] {
  lassign [split $line " "] name master x y orient
  if {[dict exists $gone $name]} {
    continue
  }
  incr start_count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name is gone"
    continue
  }
  lassign [$inst getLocation] now_x now_y
  if {[[$inst getMaster] getName] ne $master || $now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    lappend moved "$name changed"
  }
}
if {[llength $moved]} {
  error "[llength $moved] cells of the start layout changed, such as [lrange $moved 0 4]"
}
write_lines $results/7_final_removed.txt [concat $removed_logic $removed_fillers]

set added 0
foreach inst [$block getInsts] {
  if {[is_new_cell $inst] && ![string match $eco_filler_prefix* [$inst getName]]} {
    incr added
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains [trace_chains]
check_chain_balance $chains
write_chain_record $results/7_final_chains.json $chains

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $results/7_final_drc.rpt
lassign [count_markers $results/7_final_drc.rpt] violations supply_only
set faults [check_wiring]
if {$violations > 0 || $faults > 0} {
  error "$violations router violations and $faults wiring faults after the fillers"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The DEF and the GDS are written before extraction, which drops the
# router's patches from the session.
write_stage 7_final
write_def $results/7_final.def
write_verilog -remove_cells $netlist_skip_cells $results/7_final.v

set block_args {}
if {[llength $gds_blocks]} {
  set block_args [list -blocks [dict keys $gds_blocks]]
}
write_gds \
  -tech        $gds_layers \
  -cells       [concat $gds_cells [dict values $gds_blocks]] \
  -allow_empty $gds_allow_empty \
  {*}$block_args \
  $results/7_final.gds

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/7_final.spef
read_tree_constraints {read_spef $results/7_final.spef}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 7_final $report_corners

report_to 7_final_clocks.rpt {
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
report_to 7_final_checks.rpt {
  puts "router violations    $violations"
  puts "between supplies     $supply_only"
  puts "wiring faults        $faults"
  puts "tap cells            $taps"
  puts [format "empty row area       %.2f um2" $empty]
  puts "start cells kept     $start_count, none moved"
  puts "cells added          $added, and [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] $eco_filler_prefix*]] fillers"
  puts "cells removed        [llength $removed_logic] logic cells, [llength $removed_fillers] fillers"
  foreach chain $chains {
    puts [format "chain %-15s %5d flops" [lindex $chain 1] [llength [lindex $chain 3]]]
  }
}
