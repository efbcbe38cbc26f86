# ============================================================================
# metal_grt.tcl: global route of a copy of the metal ECO's top
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl

# The ECO has no global route of its own, so its estimates come from one
# made on a copy, without its wires, with the flow's settings.
load_corners $results/7_metal.odb SS
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
block_edge_strips [um $edge_pin_access]
foreach adjustment $layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
global_route -congestion_report_file $::env(OUT)/7_metal_grt_congestion.rpt
write_db $results/7_metal_grt.odb
