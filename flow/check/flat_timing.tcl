# ============================================================================
# flat_timing.tcl: routed top and slices timed flat at one corner
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source [file join [file dirname $::env(FLOW_SCRIPTS)] backend.cfg]
source [file join [file dirname [info script]] timing.tcl]

set corner  $::env(CORNER)
set report  $::env(REPORT)
set top_dir $::env(TOP_DIR)
set top_final $top_dir/$::env(FINAL)
file mkdir [file dirname $report]

foreach file [list $top_final.v $top_final.spef $slice_views/6_final.v $slice_views/6_final.spef] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The slice's netlist stands in place of its abstract, so neither its LEF
# nor its timing view is read.
foreach lef [concat $tech(lefs) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $tech(libs_$corner) $tech(libs_slvt_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $slice_views/6_final.v
read_verilog $top_final.v
link_design -hier $level

# The hierarchical link gives each copy a module of its own, named after
# the master and the instance.
set slices {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set master [get_property $cell ref_name]
  if {$master eq $slice_master || [string match ${slice_master}_* $master]} {
    lappend slices $cell
  }
}
if {[llength $slices] == 0} {
  error "$level holds no instance of $slice_master"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so every corner reads the same
# parasitics. They are read before the SDC, whose port references are
# picked on the wires in the session, and again after its port loads.
proc read_parasitics {} {
  read_spef $::top_final.spef
  foreach slice $::slices {
    read_spef -path [get_full_name $slice] $::slice_views/6_final.spef
  }
}

read_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_constraints $::env(EXTRA_SDC)
}
read_parasitics

proc has_loads {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return 0
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return [expr {[llength $loads] > 0}]
}

# A net whose loads are not all joined to its driver would be timed on a
# part of its wires. Drivers that load nothing are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section open
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section ne "" && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [string trim $line]]
    }
    if {$pin eq ""} {
      error "parasitic annotation names an unknown pin: [string trim $line]"
    }
    if {$section eq "partial" || [has_loads $pin]} {
      lappend unannotated "$section [string trim $line]"
    }
  }
}
if {[llength $unannotated] > 0} {
  error "[llength $unannotated] loaded nets lack parasitics, such as [lrange $unannotated 0 4]"
}

# ----------------------------------------------------------------------------
# Slice edges
# ----------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# For each slice and direction, the worst setup path through every pin
# gives the registers on both sides of the edge and their clock arrival.
set edge_rows {}
set edge_paths [dict create]
foreach slice $slices {
  set name [get_full_name $slice]
  foreach direction {input output} {
    set pins [get_pins -filter "direction == $direction" [list $name/piece_* $name/word_*]]
    if {[llength $pins] == 0} {
      error "$name has no $direction pin on its piece_* and word_* ports"
    }
    dict set edge_paths $name $direction $pins
    set top_arrival   {}
    set slice_arrival {}
    foreach pin $pins {
      set path_end [find_timing_paths -path_delay max -through $pin]
      if {$path_end eq ""} {
        continue
      }
      # a path that starts at a port has no launching register
      set launch  [register_clock_arrival [get_property $path_end startpoint]]
      if {$launch eq ""} {
        continue
      }
      set capture [get_property [get_property $path_end endpoint_clock_pin] arrival_max_rise]
      if {$direction eq "input"} {
        lappend top_arrival $launch
        lappend slice_arrival $capture
      } else {
        lappend slice_arrival $launch
        lappend top_arrival $capture
      }
    }
    if {[llength $top_arrival] == 0} {
      error "no timed path crosses the $direction pins of $name"
    }
    set setup [find_timing_paths -path_delay max -through $pins]
    set hold  [find_timing_paths -path_delay min -through $pins]
    lappend edge_rows [list $name $direction [llength $top_arrival] \
                         [mean $top_arrival] [mean $slice_arrival] \
                         [expr {[mean $slice_arrival] - [mean $top_arrival]}] \
                         [get_property $setup slack] [get_property $hold slack]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
set edge_setup [tcl::mathfunc::min {*}[lmap row $edge_rows {lindex $row 6}]]
set edge_hold  [tcl::mathfunc::min {*}[lmap row $edge_rows {lindex $row 7}]]

set channel [open $report w]
puts $channel "Flat timing of $level with [llength $slices] copies of $slice_master at $corner"
puts $channel ""
puts $channel [format "%-22s %10s %12s" "" "WNS ps" "TNS ps"]
puts $channel [format "%-22s %10.1f %12.1f" "setup, all paths" $setup_wns $setup_tns]
puts $channel [format "%-22s %10.1f %12.1f" "hold, all paths" $hold_wns $hold_tns]
puts $channel [format "%-22s %10.1f" "setup, slice edges" $edge_setup]
puts $channel [format "%-22s %10.1f" "hold, slice edges" $edge_hold]
puts $channel [format "%-22s %10s" "setup, input ports" [port_slack max from]]
puts $channel [format "%-22s %10s" "hold, input ports" [port_slack min from]]
puts $channel [format "%-22s %10s" "setup, output ports" [port_slack max to]]
puts $channel [format "%-22s %10s" "hold, output ports" [port_slack min to]]
puts $channel ""

# Inputs are launched by the top and captured in the slice, outputs the
# other way round. The offset is the slice's registers' mean clock arrival
# less the top's, at their clock pins, and is near zero when both sides
# are clocked together.
puts $channel "Clock arrival at the registers on both sides of each slice edge, in ps"
puts $channel ""
puts $channel [format "%-10s %-7s %5s %9s %9s %8s %9s %9s" \
                 instance pins paths top slice offset setup hold]
foreach row $edge_rows {
  puts $channel [format "%-10s %-7s %5d %9.1f %9.1f %8.1f %9.1f %9.1f" {*}$row]
}
puts $channel ""
close $channel

set all_inputs  [concat {*}[lmap slice $slices {dict get $edge_paths [get_full_name $slice] input}]]
set all_outputs [concat {*}[lmap slice $slices {dict get $edge_paths [get_full_name $slice] output}]]
proc edge_reports {inputs outputs} {
  set style {-digits 1 -format full_clock_expanded}
  puts "Worst setup path into a slice"
  report_checks -path_delay max -through $inputs {*}$style
  puts "Worst setup path out of a slice"
  report_checks -path_delay max -through $outputs {*}$style
  puts "Worst hold path into a slice"
  report_checks -path_delay min -through $inputs {*}$style
  puts "Worst hold path out of a slice"
  report_checks -path_delay min -through $outputs {*}$style
  puts "Worst setup endpoints"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  puts "Worst hold endpoints"
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}
tee -file $report -append -quiet [list edge_reports $all_inputs $all_outputs]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The specification's rule for the slice edges (section 5.2): the
# registers on both sides are clocked together, within the skew bound of
# the top's tree.
set worst_offset 0.0
foreach row $edge_rows {
  set offset [lindex $row 5]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
}
set summary [format "flat timing %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, slice edges setup %.1f ps hold %.1f ps, edge clock offset %.1f ps (bound %.1f)" \
               $corner $setup_wns $setup_tns $hold_wns $hold_tns $edge_setup $edge_hold $worst_offset $clock_max_skew]
set failed {}
if {$setup_wns < 0} {
  lappend failed setup
}
if {$hold_wns < 0} {
  lappend failed hold
}
if {abs($worst_offset) > $clock_max_skew} {
  lappend failed "edge clock offset"
}
if {[llength $failed] > 0} {
  error "FAIL $summary; failed: [join $failed {, }]"
}
puts "ok   $summary"
