# ============================================================================
# scan_stitch.tcl: scan chains stitched by location and clock gate after
# global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

load_stage $results/3_1_spares.odb
read_constraints $::env(SDC)
set block [ord::get_db_block]
set die   [$block getDieArea]

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# position along the scan port edge and distance away from it
proc edge_coordinates {inst} {
  lassign [flop_centre $inst] x y
  switch $::scan_port_edge {
    bottom {return [list $x [expr {$y - [$::die yMin]}]]}
    top    {return [list $x [expr {[$::die yMax] - $y}]]}
  }
  error "scan ports on edge $::scan_port_edge are not supported"
}

proc port_position {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set clocks [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]]
set domain {}
foreach clock $clocks {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain $inst]} {
      error "[plain_name $inst] is clocked by both [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
    error "scan flop [plain_name $inst] is on no chained clock"
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain takes one strip of flops along the port edge and runs as a U,
# away from the edge through one half of the strip and back through the
# other, band by band, so that both of its ends lie near the ports.
proc band_order {flops away} {
  set keyed {}
  foreach inst $flops {
    lassign [edge_coordinates $inst] along depth
    set band [expr {int($depth / [um $::scan_band])}]
    set sweep [expr {$band % 2 ? -$along : $along}]
    lappend keyed [list $band $sweep $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  return [expr {$away ? $ordered : [lreverse $ordered]}]
}

# The clock gate that a flop's clock comes through, or none. Before the
# tree is built a gated flop's clock net is driven by its gate's output.
proc gate_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match $::clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

# A hop between flops of two clock gates runs between branches of the tree
# that part near its root, and the derates of both branches count against
# its hold check: before repair, over half of such hops in the slice missed
# hold or came within the hold margin, against one in a hundred between
# flops of one gate (run R13). The flops of each gate therefore follow each
# other in a chain, in their order along the chain's path, and the gates
# take their turns in the order of their flops' mean place on that path.
proc group_by_gate {order} {
  set members   [dict create]
  set positions [dict create]
  set index 0
  foreach inst $order {
    set gate [gate_domain $inst]
    dict lappend members $gate $inst
    dict lappend positions $gate $index
    incr index
  }
  set ranked {}
  dict for {gate places} $positions {
    lappend ranked [list [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}] $gate]
  }
  set grouped {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend grouped {*}[dict get $members [lindex $entry 1]]
  }
  return $grouped
}

set chains {}
foreach clock $clocks {
  set specs [lsort -integer -index 3 [lmap chain $scan_chains {
    if {[lindex $chain 0] ne $clock} continue
    list {*}$chain [port_position [lindex $chain 1]]
  }]]
  set flops {}
  dict for {inst flop_clock} $domain {
    if {$flop_clock eq $clock} {
      lappend flops [list [lindex [edge_coordinates $inst] 0] $inst]
    }
  }
  set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]

  set count [llength $specs]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $specs $index] chain_clock scan_in scan_out
    set strip [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set order [group_by_gate [concat [band_order [lrange $strip 0 [expr {$half - 1}]] 1] \
                                     [band_order [lrange $strip $half end] 0]]]
    if {[port_position $scan_in] > [port_position $scan_out]} {
      set order [lreverse $order]
    }

    # no chain ends on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $sync_first_stage [plain_name [lindex $order $last]]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set moved [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $moved]]
    }
    lappend chains [list $clock $scan_in $scan_out $order]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$::block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. Its tie cell gives way to a buffer from
# the chain's last flop.
proc drive_scan_out {port last index} {
  set net [port_net $port]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_out_buffer] u_scan_out_$index]
  lassign [flop_centre $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [output_net [$last findITerm QN]]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
}

set index 0
foreach chain $chains {
  lassign $chain clock scan_in scan_out order
  set previous [port_net $scan_in]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  drive_scan_out $scan_out [lindex $order end] $index
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Balance and record
# ----------------------------------------------------------------------------

# lengths within the balance, per clock
foreach clock $clocks {
  set lengths [lmap chain $chains {
    if {[lindex $chain 0] ne $clock} continue
    llength [lindex $chain 3]
  }]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {100.0 * ($longest - $shortest) / $longest > $chain_balance} {
    error "$clock chains of $shortest to $longest flops are not balanced within $chain_balance%"
  }
}

# Every SDFH inverts from SI to QN, so a chain of odd length inverts. The
# record gives each chain's cells from scan input to scan output.
set record [open $results/scan_chains.json w]
puts $record "{\n  \"design\": \"$level\",\n  \"chains\": \["
set index 0
foreach chain $chains {
  lassign $chain clock scan_in scan_out order
  set names [lmap inst $order {format {"%s"} [string map {\" \\\"} [plain_name $inst]]}]
  puts $record [format "    \{\"clock\": \"%s\", \"scan_in\": \"%s\", \"scan_out\": \"%s\", \"length\": %d, \"inverting\": %s," \
                  $clock $scan_in $scan_out [llength $order] [expr {[llength $order] % 2 ? "true" : "false"}]]
  puts $record "     \"cells\": \[[join $names {, }]\]\}[expr {$index < [llength $chains] - 1 ? "," : ""}]"
  puts [format "chain %-12s %-10s -> %-14s %6d flops" $scan_in $clock $scan_out [llength $order]]
  incr index
}
puts $record "  \]\n\}"
close $record

write_stage 3_2_stitch
write_def $results/3_2_stitch.def
write_verilog -remove_cells [list $tech(tap)] $results/3_2_stitch.v
