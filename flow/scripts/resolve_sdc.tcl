# ============================================================================
# resolve_sdc.tcl: self-contained SDC of one mode and corner
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

set mode     $::env(MODE)
set corner   $::env(CORNER)
set source   [file normalize $::env(SDC)]
set output   $::env(OUT)
set root     [file normalize [pwd]]
set script   [file normalize [info script]]
set final    $::env(FINAL)
set database $results/$final.odb

load_stage $database $corner
read_spef $results/$final.spef

# ----------------------------------------------------------------------------
# Recording
# ----------------------------------------------------------------------------

# Every SDC command is recorded as the SDC issues it, after Tcl has worked
# out its words, with its objects written back as queries. Commands issued
# inside installed files, such as the sign-off command's own procedures,
# are left out, as are commands that a recorded one runs in turn.
set sdc_commands {
  create_clock create_generated_clock group_path
  set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
  set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_delay set_max_fanout
  set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
  set_min_pulse_width set_multicycle_path set_operating_conditions
  set_output_delay set_port_fanout_number set_propagated_clock set_resistance
  set_sense set_timing_derate set_wire_load_mode set_wire_load_model
  unset_case_analysis unset_clock_latency unset_propagated_clock
  unset_timing_derate remove_clock_groups
}

namespace eval handoff {
  variable depth      0
  variable body       {}
  variable references {}
  variable visited    {}
  variable cursor
  variable text
}

# project files on the stack, innermost first, as {file line command}
proc handoff::frames {} {
  set found {}
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {![dict exists $frame file]} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {$file eq $::script} {
      continue
    }
    lappend found [list $file [dict get $frame line] [dict get $frame cmd]]
  }
  return $found
}

proc handoff::inside_project {frames} {
  foreach frame $frames {
    if {![string match $::root/* [lindex $frame 0]]} {
      return 0
    }
  }
  return 1
}

# Copies the comment lines of file up to line. Whatever stands above the
# first section rule is the file's own banner and preamble.
proc handoff::comments_to {file line} {
  variable cursor
  variable text
  variable body
  variable visited
  if {![info exists text($file)]} {
    set channel [open $file]
    set text($file) [split [read $channel] \n]
    close $channel
    set start [lsearch -regexp $text($file) {^#\s*-{20,}}]
    if {$start < 0} {
      set start [lsearch -not -regexp $text($file) {^#}]
    }
    set cursor($file) [expr {max($start, 0)}]
    lappend visited $file
  }
  for {set number [expr {$cursor($file) + 1}]} {$number < $line} {incr number} {
    set content [string trim [lindex $text($file) $number-1]]
    if {[string match #* $content]} {
      set previous [lindex $body end]
      if {[regexp {^#\s*-{20,}} $content] && $previous ne "" && ![string match #* $previous]} {
        lappend body ""
      }
      lappend body $content
    } elseif {$content eq "" && [lindex $body end] ne ""} {
      lappend body ""
    }
  }
  if {$line - 1 > $cursor($file)} {
    set cursor($file) [expr {$line - 1}]
  }
}

proc handoff::issue {command words} {
  variable depth
  variable body
  variable cursor
  set frames [frames]
  if {$depth == 0 && [inside_project $frames]} {
    foreach frame [lreverse $frames] {
      lassign $frame file line text
      comments_to $file $line
    }
    lassign [lindex $frames 0] file line text
    if {$file ne ""} {
      set cursor($file) [expr {max($cursor($file), $line + [regexp -all \n $text])}]
    }
    lappend body [join [concat $command [lmap word $words {sdc_word $word}]]]
    reference_of $words
  }
  incr depth
  try {
    uplevel 1 [list ::handoff::real_$command {*}$words]
  } finally {
    incr depth -1
  }
}

# the reference pins of each clock, for the header
proc handoff::reference_of {words} {
  variable references
  set at [lsearch -exact $words -reference_pin]
  set clock [lsearch -exact $words -clock]
  if {$at >= 0 && $clock >= 0} {
    dict set references [lindex $words $clock+1] [get_full_name [lindex $words $at+1]] 1
  }
}

foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::real_$command
  proc ::$command {args} "::handoff::issue $command \$args"
}

# ----------------------------------------------------------------------------
# Objects and numbers
# ----------------------------------------------------------------------------

set object_queries {
  Port        get_ports
  Pin         get_pins
  Instance    get_cells
  Net         get_nets
  Clock       get_clocks
  LibertyCell get_lib_cells
  LibertyPort get_lib_pins
}

proc object_types {word} {
  if {[llength $word] == 0} {
    return ""
  }
  set types {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item - type]} {
      return ""
    }
    dict lappend types $type $item
  }
  return $types
}

proc object_name {type object} {
  switch $type {
    LibertyCell {return "*/[get_name $object]"}
    LibertyPort {return "*/[get_name [get_property $object lib_cell]]/[get_name $object]"}
    default     {return [get_full_name $object]}
  }
}

proc same_objects {first second} {
  expr {[lsort [lmap item $first {get_full_name $item}]] eq [lsort [lmap item $second {get_full_name $item}]]}
}

# A word of objects becomes one query for each type of object in it.
proc sdc_word {word} {
  set types [object_types $word]
  if {$types eq ""} {
    if {[regexp {_[0-9a-f]+_p_\w+} $word]} {
      error "the SDC passes objects among other words, which cannot be written back: $word"
    }
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
      return [regsub {\.?0+$} [format %.6f $word] ""]
    }
    return [list $word]
  }
  set queries [dict values [dict map {type objects} $types {object_query $type $objects}]]
  if {[llength $queries] == 1} {
    return [lindex $queries 0]
  }
  return "\[list [join $queries]\]"
}

# Whole buses are written as name[*]. Every query is run once more and
# must give back exactly the objects that the SDC passed.
proc object_query {type objects} {
  if {$type eq "Port" && [same_objects $objects [all_inputs]]} {
    return {[all_inputs]}
  }
  if {$type eq "Port" && [same_objects $objects [all_outputs]]} {
    return {[all_outputs]}
  }
  if {$type eq "Clock" && [same_objects $objects [all_clocks]]} {
    return {[all_clocks]}
  }
  if {![dict exists $::object_queries $type]} {
    error "no query gives back an object of type $type"
  }
  set query [dict get $::object_queries $type]
  set names [lsort -unique [lmap item $objects {object_name $type $item}]]
  if {$type eq "Port"} {
    set short [bus_names $names]
    if {[same_objects $objects [sdc_$query $short]]} {
      set names $short
    }
  }
  if {![same_objects $objects [sdc_$query $names]]} {
    error "the query $query $names does not give back the objects of the SDC"
  }
  return "\[$query [name_list $names]\]"
}

# {a b[*] c} rather than Tcl's {a {b[*]} c}, which means the same
proc name_list {names} {
  if {[llength $names] == 1 && [regexp {^[\w./*]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  foreach name $names {
    if {![regexp {^[^\s{}\\"]+$} $name]} {
      return [list $names]
    }
  }
  return "{[join $names]}"
}

proc bus_names {names} {
  set bits {}
  set plain {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name - bus]} {
      dict lappend bits $bus $name
    } else {
      lappend plain $name
    }
  }
  set short $plain
  dict for {bus members} $bits {
    if {[llength $members] == [llength [sdc_get_ports -quiet "$bus\[*\]"]]} {
      lappend short "$bus\[*\]"
    } else {
      lappend short {*}$members
    }
  }
  return [lsort $short]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# As in sign-off, the SDC is sourced in a session of one corner with the
# tree built, so that it chooses its port references from this corner
# alone. A query that finds nothing stops here.
guard_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

set ::clock_tree_built 1
uplevel #0 [list source $source]
foreach file [lreverse $handoff::visited] {
  handoff::comments_to $file [expr {[llength $handoff::text($file)] + 1}]
}
read_spef $results/$final.spef

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set sources [lmap file $handoff::visited {string range $file [string length $root/] end}]
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[info commands mean_clock_arrival] ne ""} {
    lappend references [format "#   %-9s mean register arrival %.1f ps" $name [mean_clock_arrival $name]]
  }
  if {[dict exists $handoff::references $name]} {
    foreach pin [dict keys [dict get $handoff::references $name]] {
      lappend references [format "#   %-9s reference pin %s" $name $pin]
    }
  }
}

set banner [string repeat = 76]
set name   [file tail $output]
set header [list \
  "# $banner" \
  "# $name: $level, $mode mode at $corner, for hand-off" \
  "# $banner" \
  "" \
  "# Generated by flow/scripts/resolve_sdc.tcl (make handoff), not to be edited," \
  "# on $database (layout stamp $::env(LAYOUT_STAMP)) from the" \
  "# following files, which it no longer needs:" \
  {*}[lmap file $sources {string cat "#   " $file}] \
  "#" \
  "# Times are in ps and loads in fF. The clocks are propagated, and the port" \
  "# budgets count from the clock arrival at the reference pins that the" \
  "# source files chose in a session of $corner alone:" \
  {*}$references \
  "#" \
  "# The comments below are those of the source files, in their sections." \
  "" \
  "set_units -time ps -capacitance fF" \
  ""]

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join [concat $header $handoff::body] \n]
close $channel
puts "hand-off SDC: $output, [llength [lsearch -all -regexp $handoff::body {^[a-z]}]] commands from [join $sources {, }]"
