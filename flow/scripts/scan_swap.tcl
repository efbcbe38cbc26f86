# ============================================================================
# scan_swap.tcl: every flop replaced by its scan flop
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

load_stage $results/2_3_grid.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# scan enable net
set enable [[$block findBTerm $scan_enable] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $scan_enable]
  [$block findBTerm $scan_enable] connect $enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQN and SDFH of one drive both give QN = !D with SE low, so the swap
# keeps every register's polarity. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d+)_(\S+)$} [$master getName] -> drive library]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_${library}]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFH${drive}_${library} for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
  incr swapped
}
global_connect

# ----------------------------------------------------------------------------
# Every register a scan flop
# ----------------------------------------------------------------------------

set other {}
foreach register [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $register] getMaster]
  if {![$master isBlock] && ![string match SDFH* [$master getName]]} {
    lappend other "[get_full_name $register] ([$master getName])"
  }
}
if {[llength $other] > 0} {
  error "[llength $other] registers have no scan flop, such as [lrange $other 0 4]"
}
puts "scan: $swapped flops swapped, scan enable on $scan_enable"

write_stage 2_4_scan
write_def $results/2_floorplan.def
