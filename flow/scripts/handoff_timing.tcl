# ============================================================================
# handoff_timing.tcl: endpoint slack of one mode and corner
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

set corner $::env(CORNER)
set spef   $::env(SPEF)
set table  $::env(OUT)

foreach file [list $::env(SDC) $spef] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
load_stage $results/$::env(FINAL).odb $corner

# The parasitics are read before the constraints, whose port budgets
# measure the clock arrival, and again after them, because the timer keeps
# the wire models it reduced before a set_load until the SPEF is read anew.
# The flow's own constraints take their references from the built tree.
# The hand-off SDC needs no flow variable, and gets none.
read_spef $spef
if {$::env(CONSTRAINTS) eq "flow"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)
read_spef $spef

# ----------------------------------------------------------------------------
# Slack table
# ----------------------------------------------------------------------------

# Worst setup and hold first, then each endpoint's, in ps. An endpoint
# with no check of a kind carries 1e30 there.
set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
  error "no timing endpoints in $level"
}
file mkdir [file dirname $table]
set channel [open $table.new w]
puts $channel [format "worst\t%.4f\t%.4f" [worst_slack -max] [worst_slack -min]]
foreach pin $endpoints {
  puts $channel [format "%s\t%.4f\t%.4f" [get_full_name $pin] \
                   [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $channel
file rename -force $table.new $table
puts "endpoint slack: [llength $endpoints] endpoints of $level at $corner in $table"
