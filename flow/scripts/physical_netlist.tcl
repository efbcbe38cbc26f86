# ============================================================================
# physical_netlist.tcl: final netlist with physical cells, for LVS
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

set final $::env(FINAL)
load_stage $results/$final.odb

# Fillers and taps stay in, each with its supply pins, so that the chip's
# LVS can take the netlist as it stands.
set netlist $results/${final}_physical.v
write_verilog -include_pwr_gnd $netlist

# every placed instance in the netlist, on both supplies
set expected [llength [[ord::get_db_block] getInsts]]
set channel [open $netlist]
set text [read $channel]
close $channel
set written [regexp -all -line {^ (?!input |output |inout |wire |assign )\S+ \S+ *\(} $text]
if {$written != $expected} {
  error "$netlist holds $written instances, the database $expected"
}
foreach net $supply_nets {
  set connected [regexp -all "\\.\\w+\\($net\\)" $text]
  if {$connected < $written} {
    error "$netlist joins $connected pins to $net, for $written instances"
  }
}
puts "physical netlist: $written instances with their supply pins in $netlist"
