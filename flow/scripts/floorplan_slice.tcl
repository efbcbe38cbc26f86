# ============================================================================
# floorplan_slice.tcl: partition outline, staging SRAMs and taps
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical
read_libraries SS
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Flops count as the scan flops that replace them after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d+)_(\S+)$} [$master getName] -> drive library]} {
    set master [[ord::get_db] findMaster SDFH${drive}_${library}]
  }
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_height  [dbu_to_um [[row_site] getHeight]]
set site_width  [dbu_to_um [[row_site] getWidth]]
set core_area   [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]
set rows        [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
set sites       [expr {round($core_area / ($rows * $row_height) / $site_width)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($rows * $row_height * $sites * $site_width)}]

puts [format "cells after scan replacement %9.1f um2" $cell_area]
puts [format "macros                       %9.1f um2" $macro_area]
puts [format "core %.3f x %.3f um, %d rows, utilization %.2f%%" \
        [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $utilization]

initialize_floorplan \
  -site       asap7sc7p5t \
  -rows       $rows \
  -sites      $sites \
  -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Staging SRAMs
# ----------------------------------------------------------------------------

# flush with the corner's two core edges, pins moved inward onto tracks
set core [$block getCoreArea]
foreach place $macro_places {
  lassign $place pattern corner orientation
  set inst   [find_macro $pattern]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set y      [expr {[$core yMax] - $height}]
  switch $corner {
    north-west {set x [$core xMin];                    set step_x 1}
    north-east {set x [expr {[$core xMax] - $width}];  set step_x -1}
    default    {error "unknown corner $corner"}
  }
  place_fixed_macro $inst [dbu_to_um $x] [dbu_to_um $y] $orientation $step_x -1
}

insert_taps
write_stage 2_1_floorplan
