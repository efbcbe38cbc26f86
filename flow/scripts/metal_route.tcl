# ============================================================================
# metal_route.tcl: routes the patch's new branches on M2 to M4
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(ECO_SETTINGS)

read_physical
read_def $::env(ECO_SCRATCH)
set block [ord::get_db_block]
set routed [split [string trim [read [open $::env(ECO_NETS)]]] \n]

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The router moves wires of nets it is not asked to route, so every old
# wire becomes a special wire here. Nets outside the patch become special
# nets, which the router leaves alone. The patch's nets keep their old
# wires as special wires of their own, so a branch may land on them.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    hold_wire $net
    incr held
  }
  if {[$net getName] ni $routed} {
    $net setSpecial
  }
}
puts "metal route: $held nets held, [llength $routed] to route"

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

set_routing_layers -signal $eco_layers
global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/7_2_branches_congestion.rpt

lassign [split $eco_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -droute_end_iter      $eco_route_end_iteration \
  -output_drc           $::env(RESULTS_DIR)/7_2_branches_drc.rpt

write_def $::env(ECO_ROUTED)
