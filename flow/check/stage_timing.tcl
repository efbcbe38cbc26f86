# ============================================================================
# stage_timing.tcl: endpoint slack and path delays of one stage
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl
source [file join [file dirname [info script]] timing.tcl]

set stage  $::env(STAGE)
set out    $::env(OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

# Each stage is timed at SS as the flow timed it there: the tree's stage
# and global routing on the set-up's RC estimates, the routed stage on
# extraction, and the final stage on its own SPEF.
set databases [dict create cts 4_cts grt 5_1_grt route 5_2_route final 6_final]
if {![dict exists $databases $stage]} {
  error "unknown stage $stage, expected one of [dict keys $databases]"
}
set database [dict get $databases $stage]
if {![file readable $results/$database.odb]} {
  error "$results/$database.odb is missing"
}

load_corners $results/$database.odb SS
set_routing_layers -signal $signal_layers -clock $clock_layers
read_wire_model

# A wrong RC table stands in for the set-up's own in the check's self-test.
if {[info exists ::env(EXTRA_RC)] && $::env(EXTRA_RC) ne ""} {
  source $::env(EXTRA_RC)
}

switch $stage {
  cts {
    set parasitics {estimate_parasitics -placement}
  }
  grt {
    set parasitics {estimate_parasitics -global_routing}
  }
  route {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/route.spef
    set parasitics {read_spef $out/route.spef}
  }
  final {
    if {![file readable $results/6_final.spef]} {
      error "$results/6_final.spef is missing"
    }
    set parasitics {read_spef $results/6_final.spef}
  }
}
read_tree_constraints $parasitics
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_constraints $::env(EXTRA_SDC)
  eval $parasitics
}
file delete -force $out/route.spef

# ----------------------------------------------------------------------------
# Endpoint slack
# ----------------------------------------------------------------------------

# Outputs of instances that drive nothing end no path, as in the flow's
# own check.
set channel [open $out/$stage.endpoints.tsv w]
puts $channel "endpoint\tslack_ps"
set count 0
foreach pin [sta::endpoints] {
  if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack > 1e29} {
    continue
  }
  puts $channel [format "%s\t%.3f" [get_full_name $pin] $slack]
  incr count
}
close $channel
if {$count == 0} {
  error "no constrained endpoint at the $stage stage"
}
puts [format "%-6s %6d endpoints, setup WNS %.1f ps, TNS %.1f ps" $stage $count \
        [worst_slack -max] [total_negative_slack -max]]

# ----------------------------------------------------------------------------
# Path delays
# ----------------------------------------------------------------------------

# data path delay: endpoint arrival less the clock arrival at the launching
# register's clock pin, so that the register's clock-to-output delay, which
# follows its load, is counted and the clock's latency is not. The path's
# first point is the register's output pin; a path from a port counts from
# the port.
proc data_delay {path_end} {
  set points [get_property $path_end points]
  set first  [register_clock_arrival [get_property [lindex $points 0] pin]]
  if {$first eq ""} {
    set first [get_property [lindex $points 0] arrival]
  }
  set last   [get_property [lindex $points end] arrival]
  return [expr {$last - $first}]
}

# a pin, or else a port, by its full name
proc pin_named {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  if {$found eq ""} {
    error "no pin or port $name"
  }
  return $found
}

proc path_pins {path_end} {
  return [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]
}

# The final stage names the worst paths. Another stage times the same
# paths, through the same pins where it has them all, or else between the
# same start and end points.
if {$stage eq "final" && [info exists ::env(PATHS)]} {
  set wanted $::env(PATHS)
  set path_ends [find_timing_paths -path_delay max -group_path_count $wanted \
                   -endpoint_path_count 1 -sort_by_slack]
  set path_ends [lrange $path_ends 0 [expr {$wanted - 1}]]
  if {[llength $path_ends] < $wanted} {
    error "only [llength $path_ends] setup paths, $wanted wanted"
  }
  set channel [open $out/paths.tsv w]
  puts $channel "startpoint\tendpoint\tslack_ps\tdelay_ps\tpins"
  foreach path_end $path_ends {
    puts $channel [format "%s\t%s\t%.3f\t%.3f\t%s" \
                     [get_full_name [get_property $path_end startpoint]] \
                     [get_full_name [get_property $path_end endpoint]] \
                     [get_property $path_end slack] [data_delay $path_end] [path_pins $path_end]]
  }
  close $channel
  puts "paths: the $wanted worst setup paths written"
}

if {$stage ne "final" && [info exists ::env(PATHS)]} {
  set input [open $::env(PATHS)]
  gets $input header
  set channel [open $out/$stage.paths.tsv w]
  puts $channel "startpoint\tendpoint\tmatch\tdelay_ps"
  set missing 0
  while {[gets $input line] >= 0} {
    lassign [split $line \t] start_name end_name - - pins
    if {[catch {list [pin_named $start_name] [pin_named $end_name]} ends]} {
      puts $channel [format "%s\t%s\tnone\t" $start_name $end_name]
      incr missing
      continue
    }
    lassign $ends start end
    set through {}
    set complete 1
    foreach pin [lrange $pins 1 end-1] {
      set found [get_pins -quiet $pin]
      if {$found eq ""} {
        set complete 0
        break
      }
      lappend through -through $found
    }
    set match pins
    set path_end {}
    if {$complete} {
      set path_end [find_timing_paths -path_delay max -from $start {*}$through -to $end]
    }
    if {$path_end eq ""} {
      set match ends
      set path_end [find_timing_paths -path_delay max -from $start -to $end]
    }
    if {$path_end eq ""} {
      puts $channel [format "%s\t%s\tnone\t" $start_name $end_name]
      incr missing
      continue
    }
    puts $channel [format "%s\t%s\t%s\t%.3f" $start_name $end_name $match [data_delay [lindex $path_end 0]]]
  }
  close $input
  close $channel
  if {$missing > 0} {
    error "$missing paths of the final stage have no match at the $stage stage"
  }
  puts "paths: the final stage's paths timed at the $stage stage"
}
