# ============================================================================
# floorplan_top.tcl: top outline, slices, lookup SRAMs and taps
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical
read_libraries SS
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# West to east: west column, two slices, plain channel, two slices, east
# column. South to north: a slice, the central channel, a slice.
set slice   [[ord::get_db] findMaster $slice_master]
set slice_w [dbu_to_um [$slice getWidth]]
set slice_h [dbu_to_um [$slice getHeight]]
set core_w  [expr {$west_column + 2 * $slice_w + $plain_channel + $east_column}]
set core_h  [expr {2 * $slice_h + $central_channel}]

initialize_floorplan \
  -site       asap7sc7p5t \
  -rows       [expr {int(ceil($core_h / [dbu_to_um [[row_site] getHeight]]))}] \
  -sites      [expr {int(ceil($core_w / [dbu_to_um [[row_site] getWidth]]))}] \
  -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core   [$block getCoreArea]
set west_x [dbu_to_um [$core xMin]]
set south  [dbu_to_um [$core yMin]]
set north  [dbu_to_um [$core yMax]]
puts [format "core %.3f x %.3f um, slice %.3f x %.3f um" \
        [dbu_to_um [$core dx]] [dbu_to_um [$core dy]] $slice_w $slice_h]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# pins moved toward the plain channel onto tracks
set slices {}
foreach place $slice_places {
  lassign $place pattern column row orientation
  set inst [find_macro $pattern]
  dict set slices $column,$row $inst
  if {$column eq "west"} {
    set x [expr {$west_x + $west_column}]
    set step_x 1
  } else {
    set x [expr {$west_x + $west_column + $slice_w + $plain_channel}]
    set step_x -1
  }
  set y [expr {$row eq "north" ? $north - $slice_h : $south}]
  place_fixed_macro $inst $x $y $orientation $step_x 0
}

# plain channel, between the facing slice edges only
foreach row {north south} {
  set west [[dict get $slices west,$row] getBBox]
  set east [[dict get $slices east,$row] getBBox]
  create_blockage -region [list [dbu_to_um [$west xMax]] [dbu_to_um [$west yMin]] \
                                [dbu_to_um [$east xMin]] [dbu_to_um [$west yMax]]]
}

# ----------------------------------------------------------------------------
# Lookup SRAMs
# ----------------------------------------------------------------------------

# flush with the north or south core edge, pins moved inward onto tracks
foreach place $lookup_places {
  lassign $place pattern offset row orientation
  set inst   [find_macro $pattern]
  set height [dbu_to_um [[$inst getMaster] getHeight]]
  if {$row eq "north"} {
    place_fixed_macro $inst [expr {$west_x + $offset}] [expr {$north - $height}] $orientation 0 -1
  } else {
    place_fixed_macro $inst [expr {$west_x + $offset}] $south $orientation 0 1
  }
}

insert_taps
write_stage 2_1_floorplan
