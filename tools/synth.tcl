# ============================================================================
# synth.tcl: gatesyn synthesis of one level
# ============================================================================

foreach word $argv {
  set option([lindex [split $word =] 0]) [join [lrange [split $word =] 1 end] =]
}
foreach key {top out tech threads sdc macro_libs macro_lefs sources} {
  if {![info exists option($key)]} {
    error "synth.tcl: missing $key=..."
  }
}
set top $option(top)
set out $option(out)
source $option(tech)/tech.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $option(threads)

# Standard cells first, since the first Liberty file sets the units. The
# macros' views are in ns and pF.
read_liberty {*}$tech(libs_SS)
read_liberty {*}$option(macro_libs)
if {[info exists option(block_libs)] && $option(block_libs) ne ""} {
  read_liberty {*}$option(block_libs)
}
set_dont_use -quiet $tech(dont_use_synth)

read_lef {*}$tech(lefs) {*}$option(macro_lefs)
flow_source $tech(rc)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers keep their names and polarity from the RTL, and constant or
# equal ones stay, so that the sign-off register checks and the scan chains
# see the RTL's registers one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top $top -ignore_assertions]
if {[info exists option(blackbox)] && $option(blackbox) ne ""} {
  lappend read_options -blackbox $option(blackbox)
}
read_rtl {*}$read_options {*}$option(sources)
link_design $top

read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the registers' mean clock arrival, which before
# the tree is built is the ideal clock. Without this the estimate would
# move every port by the depth of its own tree model.
set_clock_latency 0 [all_clocks]

# Build for the synthesis stage's setup margin on top of the 27 ps of
# sign-off uncertainty, since the tool spends all spare time on area.
set_clock_uncertainty -setup [expr {27 + $tech(margin,synth)}] [all_clocks]

# The clock gates come from the RTL's wrapper and stay as written, also
# where an enable turns out to be constant. Their cell is barred only for
# new gates.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
  set gate_cells {}
  foreach gate $clock_gates {
    lappend gate_cells [get_property $gate ref_name]
  }
  unset_dont_use [lsort -unique $gate_cells]
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results                   > $out/synth_results.txt
report_cell_usage -flat          > $out/synth_cells.txt
report_estimate -path_count 4    > $out/synth_estimate.txt
report_checks -path_count 20     > $out/synth_paths.txt
report_check_types               > $out/synth_electrical.txt
write_register_record -flat        $out/synth_registers.tsv
write_netlist -flat                $out/synth.v
