# ============================================================================
# eco_netlist.tcl: new register cones copied into the routed top
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl

load_stage $results/6_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]
source $results/7_1_edit.tcl

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

# Logic cells, which the edit may leave without a load. Flops, blocks,
# clock gates and physical cells are never removed.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]}]
}

proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

proc unloaded_cells {} {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[removable $inst] && ![drives_load $inst]} {
      incr found
    }
  }
  return $found
}

set start_unloaded [unloaded_cells]

# every cell but the fillers, for the final check that none has moved
set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend start_cells [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
write_lines $results/7_1_start_cells.txt $start_cells

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# The new registers become scan flops of the same drive at once, as
# scan_swap.tcl makes them. Their clock, scan enable and scan input are
# connected once they are placed.
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  if {[regexp {^DFFHQN(x\d+)_(\S+)$} $master -> drive library]} {
    set master SDFH${drive}_${library}
  }
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master for $name"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "$name is already in the database"
  }
  lappend new_cells [odb::dbInst_create $block $lib_master [db_name $name]] $pins
}
foreach name $eco_new_registers {
  if {![is_scan_flop [eco_inst [db_name $name]]]} {
    error "new register $name is no scan flop"
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# A reference names a new net, or the net on a pin or port of the layout.
# Flops and blocks keep their synthesized names in the layout.
proc reference_net {words} {
  set block [ord::get_db_block]
  lassign $words kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    instance - new {
      set iterm [eco_iterm [eco_inst [db_name $name]] $pin]
      return [pin_net $iterm $::eco_prefix[regsub -all {[^A-Za-z0-9]+} "${name}_$pin" _]]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no connected port $name"
      }
      return [$bterm getNet]
    }
  }
  error "unknown reference $words"
}

proc reference_words {pins} {
  set pairs {}
  while {[llength $pins]} {
    set pin  [lindex $pins 0]
    set kind [lindex $pins 1]
    set size [expr {$kind in {net port} ? 2 : 3}]
    lappend pairs $pin [lrange $pins 1 $size]
    set pins [lrange $pins [expr {$size + 1}] end]
  }
  return $pairs
}

set touched [dict create]
foreach {inst pins} $new_cells {
  foreach {pin words} [reference_words $pins] {
    set net [reference_net $words]
    if {[lindex $words 0] ne "net"} {
      dict set touched [$net getName] gained
    }
    [eco_iterm $inst $pin] connect $net
  }
}

# The changed registers take their new cones, and their old ones are left
# to the deletion below.
set lost_nets {}
foreach entry $eco_changed_registers {
  set words [lassign $entry name]
  set d_pin [eco_iterm [eco_inst [db_name $name]] D]
  set old [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [reference_net $words]
  if {$old ne "NULL"} {
    lappend lost_nets [$old getName]
  }
}

# ----------------------------------------------------------------------------
# Cells left without a load
# ----------------------------------------------------------------------------

# Only cells that lost their last load through this edit go, one level
# after the other back from the old D nets. A removed cell's routed
# inputs keep their wire, which the router trims back to the pins left.
set removed {}
set work $lost_nets
while {[llength $work]} {
  set net  [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [has_load $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![removable $inst] || [drives_load $inst]} {
    continue
  }

  lassign [$inst getLocation] x y
  lappend removed [format "%s %s %d %d %s" [plain_name $inst] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend work [$pin_net getName]
      dict set touched [$pin_net getName] lost
    }
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  foreach pin_net $outputs {
    if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
      dict unset touched [$pin_net getName]
      odb::dbNet_destroy $pin_net
    }
  }
}
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# every pin of a new cell on a net, but the flops' clock and scan pins
foreach {inst pins} $new_cells {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin in {CLK SE SI}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "[plain_name $inst]/$pin is open"
    }
  }
}

# every changed register on its new cone
foreach entry $eco_changed_registers {
  set net [[eco_iterm [eco_inst [db_name [lindex $entry 0]]] D] getNet]
  if {![string match $eco_prefix* [[[$net getFirstOutput] getInst] getName]]} {
    error "[lindex $entry 0] is not driven by a new cone"
  }
}

# no logic cell left without a load by the edit
set unloaded [unloaded_cells]
if {$unloaded > $start_unloaded} {
  error "[expr {$unloaded - $start_unloaded}] logic cells left without a load"
}

set lines [lmap entry [lsort [dict keys $touched]] {format "%s %s" $entry [dict get $touched $entry]}]
write_lines $results/7_1_touched.txt $lines
write_lines $results/7_1_removed.txt $removed
puts [format "eco netlist: %d cells added, %d removed, %d nets of the layout touched, %d changed registers" \
        [expr {[llength $new_cells] / 2}] [llength $removed] [dict size $touched] [llength $eco_changed_registers]]

# ----------------------------------------------------------------------------
# Placement input
# ----------------------------------------------------------------------------

# Each new cell's connections, for the placement script. A new cell is
# drawn to the driver of each of its inputs and to the loads of its
# output, each a fixed point or another new cell, and each by the weight
# of its net, one over the net's pins less one, so that reset and enable
# trees do not pull every cell to their source.
set new_names [dict create]
foreach {inst pins} $new_cells {
  dict set new_names [$inst getName] 1
}
proc endpoint {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::new_names [$inst getName]]} {
    return [list new [$inst getName]]
  }
  set box [$iterm getBBox]
  return [list fixed [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set place [open $results/7_1_place.txt w]
puts $place "rounds $eco_place_rounds"
set core [$block getCoreArea]
puts $place "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach {inst pins} $new_cells {
  set master [$inst getMaster]
  puts $place "cell [$inst getName] [$master getWidth] [$master getHeight]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set weight    [format %.4f [expr {1.0 / max(1, $pin_count - 1)}]]
    set others {}
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend others [endpoint $driver]
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend others [endpoint $load]
        }
      }
    }
    foreach other $others {
      puts $place "link [$inst getName] $weight $other"
    }
  }
}
close $place

write_stage 7_1_netlist
write_verilog -remove_cells $netlist_skip_cells $results/7_1_netlist.v
