# ============================================================================
# eco.tcl: procedures shared by the top's ECO stages
# ============================================================================

source $::env(ECO_SETTINGS)

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# The net on a pin, made under name if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Database names escape the brackets of the synthesized names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Cells of the start layout
# ----------------------------------------------------------------------------

# The ECO's own cells are named under the prefix, and the new registers
# keep their synthesized names.
proc is_new_cell {inst} {
  expr {[string match $::eco_prefix* [$inst getName]] || [dict exists $::new_registers [$inst getName]]}
}

# The edit of the netlist step gives the prefix and the new registers.
proc read_edit {} {
  uplevel #0 [list source $::results/7_1_edit.tcl]
  set ::new_registers [dict create]
  foreach name $::eco_new_registers {
    dict set ::new_registers [db_name $name] 1
  }
}

# Every placed cell of the start layout is locked while new cells are
# legalized, and returned to its own status afterwards.
proc lock_start_cells {} {
  set ::locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![is_new_cell $inst]} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc release_start_cells {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  set ::locked {}
}

# While a repair runs, the cells of the start layout and the new leaf
# buffers are neither sized nor removed, so that it adds cells and sizes
# only the ECO's own.
proc keep_start_cells {} {
  set ::kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_new_cell $inst] || [string match $::eco_clock_prefix* [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend ::kept $inst
    }
  }
}

proc free_start_cells {} {
  foreach inst $::kept {
    $inst setDoNotTouch 0
  }
  set ::kept {}
}

# Names of all cells, to tell afterwards which ones a repair added
proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Cells added since names was taken get the ECO's names, hold cells apart,
# numbered on from those of earlier steps. Returns the counts of hold and
# other cells.
proc name_repair_cells {names} {
  set next [dict create $::eco_hold_prefix 0 $::eco_repair_prefix 0]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach prefix [dict keys $next] {
      if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> number] && $number >= [dict get $next $prefix]} {
        dict set next $prefix [expr {$number + 1}]
      }
    }
  }
  set counts [dict create $::eco_hold_prefix 0 $::eco_repair_prefix 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $names [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set prefix [expr {$master in $::tech(hold) || [string match HB* $master] ? $::eco_hold_prefix : $::eco_repair_prefix}]
    $inst rename $prefix[dict get $next $prefix]
    dict incr next $prefix
    dict incr counts $prefix
  }
  return [list [dict get $counts $::eco_hold_prefix] [dict get $counts $::eco_repair_prefix]]
}

# ----------------------------------------------------------------------------
# Lists written by one stage for the next
# ----------------------------------------------------------------------------

proc write_lines {file lines} {
  set channel [open $file w]
  puts -nonewline $channel [join $lines \n]
  if {[llength $lines]} {
    puts $channel ""
  }
  close $channel
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs and scan output ports reached from a net through buffers
# and inverters, each with the count of inverters on its way
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $inverted]
      }
      continue
    }
    set master [[$inst getMaster] getName]
    if {[llength [input_iterms $inst]] != 1 || ![regexp {^(BUF|HB|INV)} $master]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set step [expr {[string match INV* $master] ? 1 : 0}]
      lappend found {*}[scan_loads [$output getNet] [expr {$inverted + $step}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in [lmap chain $::scan_chains {lindex $chain 2}]} {
      lappend found [list $bterm $inverted]
    }
  }
  return $found
}

# Each chain of scan_chains traced from its scan input, as
# {clock scan_in scan_out flops inverting}
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach spec $::scan_chains {
    lassign $spec clock scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    set inverted 0
    set seen [dict create]
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        error "chain from $scan_in: [llength $loads] scan loads after [llength $flops] flops"
      }
      lassign [lindex $loads 0] load steps
      incr inverted $steps
      if {[string match *dbBTerm $load]} {
        if {[$load getName] ne $scan_out} {
          error "chain from $scan_in ends at [$load getName], not $scan_out"
        }
        break
      }
      set inst [$load getInst]
      if {[dict exists $seen [$inst getName]]} {
        error "chain from $scan_in runs through [plain_name $inst] twice"
      }
      dict set seen [$inst getName] 1
      lappend flops $inst
      incr inverted
      set net [[eco_iterm $inst QN] getNet]
      if {$net eq "NULL"} {
        error "chain from $scan_in stops at [plain_name $inst], whose QN is open"
      }
    }
    lappend chains [list $clock $scan_in $scan_out $flops [expr {$inverted % 2}]]
  }
  return $chains
}

# The record of scan_stitch.tcl, written from traced chains
proc write_chain_record {file chains} {
  set record [open $file w]
  puts $record "\{\n  \"design\": \"$::level\",\n  \"chains\": \["
  set index 0
  foreach chain $chains {
    lassign $chain clock scan_in scan_out flops inverting
    set names [lmap inst $flops {format {"%s"} [string map {\" \\\"} [plain_name $inst]]}]
    puts $record [format "    \{\"clock\": \"%s\", \"scan_in\": \"%s\", \"scan_out\": \"%s\", \"length\": %d, \"inverting\": %s," \
                    $clock $scan_in $scan_out [llength $flops] [expr {$inverting ? "true" : "false"}]]
    puts $record "     \"cells\": \[[join $names {, }]\]\}[expr {$index < [llength $chains] - 1 ? "," : ""}]"
    puts [format "chain %-14s %-10s -> %-15s %6d flops" $scan_in $clock $scan_out [llength $flops]]
    incr index
  }
  puts $record "  \]\n\}"
  close $record
}

proc check_chain_balance {chains} {
  foreach clock [lsort -unique [lmap chain $chains {lindex $chain 0}]] {
    set lengths [lmap chain $chains {
      if {[lindex $chain 0] ne $clock} continue
      llength [lindex $chain 3]
    }]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {100.0 * ($longest - $shortest) / $longest > $::chain_balance} {
      error "$clock chains of $shortest to $longest flops are not balanced within $::chain_balance%"
    }
  }
}
