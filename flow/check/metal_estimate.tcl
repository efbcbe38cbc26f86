# ============================================================================
# metal_estimate.tcl: slack of the patch's endpoints and tapped nets
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl

# Both the release 1.2 top and its patched netlist are timed on wires
# estimated from placement, so that the difference shows what the patch
# adds before any branch is routed.
# With SPEF given, the routed layouts are timed on their extraction instead.
load_corners $::env(DATABASE) {SS FF}
read_wire_model
if {[info exists ::env(SPEF)]} {
  read_tree_constraints [list read_spef $::env(SPEF)]
} else {
  read_tree_constraints {estimate_parasitics -placement}
}

set channel [open $::env(REPORT) w]
puts $channel [format "%-48s %10s %10s" endpoint "setup SS" "hold FF"]
foreach pin $::env(ENDPOINTS) {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    error "no pin $pin"
  }
  # A spare flop's input is tied in release 1.2, so it ends no path there.
  set slacks {}
  foreach {kind corner} {max SS min FF} {
    set paths [find_timing_paths -to $found -path_delay $kind -corner $corner]
    if {[llength $paths] == 0} {
      lappend slacks "tied"
    } else {
      lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $channel [format "%-48s %10s %10s" $pin {*}$slacks]
}
# the worst paths through the drivers of the nets that the patch taps
foreach pin $::env(THROUGH) {
  set found [get_pins $pin]
  set slacks {}
  foreach {kind corner} {max SS min FF} {
    set paths [find_timing_paths -through $found -path_delay $kind -corner $corner]
    lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts $channel [format "%-48s %10s %10s" "through $pin" {*}$slacks]
}
puts $channel [format "%-48s %10.1f %10.1f" "whole top" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
close $channel
