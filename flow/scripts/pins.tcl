# ============================================================================
# pins.tcl: port groups placed along the die edges
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

load_stage $results/2_1_floorplan.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

# ports of the names given, bus bits in index order
proc group_ports {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
        lappend bits [list $index $port]
      }
    }
    if {[llength $bits] == 0} {
      error "pin group names $name, which is no port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# A fraction of the edge, {gap A B} between two macros, or {over A fraction}
# along one macro.
proc group_centre {spec horizontal} {
  set low  [expr {$horizontal ? "xMin" : "yMin"}]
  set high [expr {$horizontal ? "xMax" : "yMax"}]
  if {[llength $spec] == 1} {
    return [expr {[$::die $low] + $spec * ([$::die $high] - [$::die $low])}]
  }
  lassign $spec kind first second
  set box [[find_macro $first] getBBox]
  switch $kind {
    gap {
      set other [[find_macro $second] getBBox]
      return [expr {([$box $high] + [$other $low]) / 2}]
    }
    over {
      return [expr {[$box $low] + $second * ([$box $high] - [$box $low])}]
    }
  }
  error "unknown pin centre $spec"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set taken  {}
set placed {}
foreach group $pin_groups {
  lassign $group names edge centre pitch
  set ports      [group_ports $names]
  set layer_name [dict get $pin_layers $edge]
  set layer      [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {$edge eq "bottom" || $edge eq "top"}]
  set grid       [$block findTrackGrid $layer]
  set tracks     [expr {$horizontal ? [$grid getGridX] : [$grid getGridY]}]
  set fixed      [$die [dict get {bottom yMin top yMax left xMin right xMax} $edge]]

  # first track of the group, then every pitch-th track
  set first [expr {[group_centre $centre $horizontal] - ([llength $ports] - 1) * $pitch * [$layer getPitch] / 2}]
  set index 0
  while {$index < [llength $tracks] && [lindex $tracks $index] < $first} {
    incr index
  }

  set start [lindex $tracks $index]
  foreach port $ports {
    set along [lindex $tracks $index]
    if {$along eq ""} {
      error "pin group of $names runs off the $edge edge"
    }
    if {[dict exists $taken $edge,$along]} {
      error "pins $port and [dict get $taken $edge,$along] share a track"
    }
    dict set taken $edge,$along $port
    lappend placed $port
    set location [expr {$horizontal ? [list $along $fixed] : [list $fixed $along]}]
    place_pin -pin_name $port -layer $layer_name -force_to_die_boundary \
      -location [lmap value $location {dbu_to_um $value}]
    incr index $pitch
  }
  puts [format "%-50s %-6s %3d pins %8.3f to %8.3f um" [string range $names 0 49] $edge [llength $ports] \
          [dbu_to_um $start] [dbu_to_um [lindex $tracks [expr {$index - $pitch}]]]]
}

# every signal port in a group
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] is in no pin group"
  }
}

write_stage 2_2_pins
