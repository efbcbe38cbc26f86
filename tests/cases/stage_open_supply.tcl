# ============================================================================
# stage_open_supply.tcl: one scan flop taken off its power net
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage $results/2_4_scan.odb

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_stage 2_4_scan
