# ============================================================================
# backend.tcl: corners, repair and reports of the stages after placement
# ============================================================================

source [file join [file dirname $::env(FLOW_SCRIPTS)] backend.cfg]

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# At the levels of corner_mode_levels (backend.cfg) each corner gets a mode
# of its own, with the same constraints, so that the port budgets of each
# corner count from that corner's own reference register, as in a session
# of one corner and in sign-off, which times each corner in a session of
# its own. With one mode for all corners the SDC takes the register
# nearest the mean at every corner at once. The first corner's libraries
# are read first, and give the cells' pins.
proc load_corners {database corners} {
  if {!$::corner_modes} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat $::tech(libs_$corner) $::tech(libs_slvt_$corner)] {
        read_liberty -corner $corner $lib
      }
      foreach {name views} $::macro_libs {
        read_liberty -corner $corner [dict get $views $corner]
      }
    }
    read_physical
    read_db $database
    return
  }
  set ::session_corners $corners
  foreach corner $corners {
    set libs {}
    foreach lib [concat $::tech(libs_$corner) $::tech(libs_slvt_$corner)] {
      read_liberty $lib
      lappend libs $lib
    }
    foreach {name views} $::macro_libs {
      read_liberty [dict get $views $corner]
      lappend libs [dict get $views $corner]
    }
    set ::corner_libs($corner) $libs
  }
  foreach corner $corners {
    set_mode [corner_mode $corner]
    define_scene $corner -mode [corner_mode $corner] -liberty $::corner_libs($corner)
  }
  set_mode [corner_mode [lindex $corners 0]]
  read_physical
  read_db $database
}

# The SDC's reference register is the one nearest the mean arrival at
# every corner that has the clock, since the installed procedure
# at_mean_arrival measures the arrivals in every scene of the session.
# Each mode is therefore read while the modes read before it hold their
# clocks ideal, which puts every register of theirs at the same arrival,
# and those not yet read have no clocks; the clocks are propagated again
# once all are read.
proc read_corner_constraints {sdc} {
  if {![info exists ::session_corners]} {
    read_constraints $sdc
    return
  }
  set done {}
  foreach corner $::session_corners {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      foreach other $done {
        set_mode [corner_mode $other]
        unset_propagated_clock [all_clocks]
      }
    }
    set_mode [corner_mode $corner]
    read_constraints $sdc
    lappend done $corner
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    in_every_mode {set_propagated_clock [all_clocks]}
  }
  set_mode [corner_mode [lindex $::session_corners 0]]
}

# Without the extraction rules, the estimates on global routes put the
# clock nets 1.6 times slower than extraction, and most at the deep gated
# branches: the top's merge buffers were clocked 17 ps later against the
# slices' clock pins than after routing, and hold repair padded their
# inputs with 2,800 cells that the routed layout did not need (run R18).
proc read_wire_model {} {
  read_parasitics_model
  set_wire_rc -clock -layer $::clock_wire_layer
  set_extraction_rules_file $::rcx_rules
}

# The SDC measures its port delays from the register nearest the tree's
# mean arrival, which it picks when it is read, so the session's wires
# must be in by then. Read on bare pins, it took another register, and
# the slice's input paths read 14 ps better than in sign-off, which reads
# its constraints after the parasitics (run R17). The parasitics are
# taken again afterwards, since the SDC's port loads come after them.
proc read_tree_constraints {parasitics} {
  uplevel 1 $parasitics
  set ::clock_tree_built 1
  read_corner_constraints $::env(SDC)
  uplevel 1 $parasitics
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# SLVT is freed for setup repair alone, and the delay cells of the hold
# list, which the platform bars, for hold repair alone. The functional
# constraints cover the shift paths too, since the scan inputs keep their
# hold checks under the case analysis, and the enables are constant in
# both modes.
proc repair_setup {margin} {
  unset_dont_use [slvt_cells]
  set_dont_use $::tech(dont_use)
  repair_timing -setup -setup_margin $margin
  set_dont_use [slvt_cells]
}

proc repair_hold {margin} {
  unset_dont_use $::tech(hold)
  repair_timing -hold -hold_margin $margin -hold_beyond $::hold_beyond \
    -max_buffer_percent $::hold_buffer_percent
  set_dont_use $::tech(dont_use)
}

# Hold repair guards setup only down to zero: with the scan chains stitched
# by clock gate, its delay cells on the slice's input paths took setup at SS
# from +57 to +6 ps after the tree and left +8 ps at the end (run R13). Setup
# repair therefore runs once more after it, which won that back and left
# hold met.
proc repair_setup_and_hold {setup_margin hold_margin} {
  repair_setup $setup_margin
  repair_hold $hold_margin
  repair_setup $setup_margin
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Router markers of a report file, as a count of those on signal nets and
# a count of those between supply nets alone. The supply straps are drawn
# to the LEF's spacing, so the second count must stay at zero too, although
# no stage stops on it.
proc count_markers {file} {
  set signal 0
  set supply 0
  set channel [open $file]
  foreach marker [lrange [split [string map {"violation type:" \x01} [read $channel]] \x01] 1 end] {
    regexp {srcs:([^\n]*)} $marker - sources
    set others [lsearch -all -inline -not -regexp $sources "^net:([join $::supply_nets |])$"]
    if {[llength $sources] > 0 && [llength $others] == 0} {
      incr supply
    } else {
      incr signal
    }
  }
  close $channel
  return [list $signal $supply]
}

proc report_stage {stage corners} {
  set cells  0
  set slvt   0
  set delay  0
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
    if {[string match HB* $master]} {
      incr delay
    }
  }

  report_to $stage.rpt {
    puts [format "%-6s %10s %12s %10s" corner "setup ps" "setup tns" "hold ps"]
    foreach corner $corners {
      puts [format "%-6s %10.1f %12.1f %10.1f" $corner \
              [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
              [worst_slack -min -corner $corner]]
    }
    puts ""
    puts [format "%-6s %10s %10s %10s %10s" corner "in setup" "in hold" "out setup" "out hold"]
    foreach corner $corners {
      puts [format "%-6s %10s %10s %10s %10s" $corner \
              [port_slack max from $corner] [port_slack min from $corner] \
              [port_slack max to $corner] [port_slack min to $corner]]
    }
    puts ""
    puts [format "standard cells     %7d" $cells]
    puts [format "SLVT cells         %7d (%.1f%%, limit %d%%)" $slvt [expr {100.0 * $slvt / $cells}] $::slvt_share_limit]
    puts [format "delay cells        %7d (spares apart)" $delay]
    puts [format "spare cells        %7d" $spares]
    report_design_area
    report_clock_latency
    report_clock_skew
    report_clock_skew -hold
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded
    foreach corner $corners {
      report_checks -path_delay min -corner $corner -group_path_count 3 -sort_by_slack -format full_clock_expanded
    }
  }
}

# ----------------------------------------------------------------------------
# Edge strips
# ----------------------------------------------------------------------------

# The strip between the die's edge and the core holds no cells. A signal
# wire that runs along the edge there has no neighbour inside the block,
# but can have one outside it: the top's wires pass beside each slice's
# edge, and the chip's beside the top's, and neither level's extraction
# sees the other's wire. The estimates' per-layer RC, measured among the
# wires inside the die, read such wires 60% above extraction (run R25:
# piece-bus nets of the slice 32 um along its bottom edge, 12% error on
# their paths). From global routing on, each strip is closed to the signal
# layers that run along its edge, and stays open on those that cross it,
# the edge's pin layer among them. A pin is reached from below by a via
# in its strip, so the closed layers leave a gap of edge_pin_access around
# each pin; where pins stand closer than two gaps, the gaps join.
proc strip_pieces {low high gaps} {
  set pieces {}
  set from $low
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_low gap_high
    if {$gap_low > $from} {
      lappend pieces [list $from $gap_low]
    }
    set from [expr {max($from, $gap_high)}]
  }
  if {$from < $high} {
    lappend pieces [list $from $high]
  }
  return $pieces
}

proc block_edge_strips {access} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  if {![regexp {^M(\d+)-M(\d+)$} $::signal_layers -> low high]} {
    error "signal layers $::signal_layers are no range M<low>-M<high>"
  }
  #                       direction   along     across
  set strips [dict create \
    bottom [list HORIZONTAL [list [$die xMin] [$die xMax]] [list [$die yMin] [$core yMin]]] \
    top    [list HORIZONTAL [list [$die xMin] [$die xMax]] [list [$core yMax] [$die yMax]]] \
    left   [list VERTICAL   [list [$die yMin] [$die yMax]] [list [$die xMin] [$core xMin]]] \
    right  [list VERTICAL   [list [$die yMin] [$die yMax]] [list [$core xMax] [$die xMax]]]]

  # gaps along each edge, one around each pin on it
  set gaps [dict create bottom {} top {} left {} right {}]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edges [dict create \
          bottom [expr {[$box yMin] <= [$die yMin]}] top   [expr {[$box yMax] >= [$die yMax]}] \
          left   [expr {[$box xMin] <= [$die xMin]}] right [expr {[$box xMax] >= [$die xMax]}]]
        dict for {edge on} $edges {
          if {!$on} {
            continue
          }
          if {$edge in {bottom top}} {
            dict lappend gaps $edge [list [expr {[$box xMin] - $access}] [expr {[$box xMax] + $access}]]
          } else {
            dict lappend gaps $edge [list [expr {[$box yMin] - $access}] [expr {[$box yMax] + $access}]]
          }
        }
      }
    }
  }

  dict for {edge strip} $strips {
    lassign $strip direction along across
    lassign $across across_low across_high
    if {$across_high <= $across_low} {
      continue
    }
    set pieces [strip_pieces {*}$along [dict get $gaps $edge]]
    set blocked {}
    for {set level $low} {$level <= $high} {incr level} {
      set layer [$tech findLayer M$level]
      if {[$layer getDirection] ne $direction || "M$level" eq [dict get $::pin_layers $edge]} {
        continue
      }
      foreach piece $pieces {
        lassign $piece along_low along_high
        if {$direction eq "HORIZONTAL"} {
          odb::dbObstruction_create $block $layer $along_low $across_low $along_high $across_high
        } else {
          odb::dbObstruction_create $block $layer $across_low $along_low $across_high $along_high
        }
      }
      lappend blocked M$level
    }
    puts [format "edge strip %-6s %6.3f um wide, %3d pin gaps, %3d pieces blocked on %s" $edge \
            [dbu_to_um [expr {$across_high - $across_low}]] [llength [dict get $gaps $edge]] \
            [llength $pieces] [join $blocked " "]]
  }
}
