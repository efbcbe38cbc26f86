# ============================================================================
# spares.tcl: spare cell clusters after global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

load_stage $results/3_1_global.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Placed standard cells
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Timing-driven placement leaves some buffers over the macros, where
# legalization will move them away, so those are left out.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc over_macro {place} {
  lassign $place x y
  foreach box $::macros {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![over_macro [centre $inst]]} {
    lappend cells $inst [centre $inst]
  }
}

# the placed cell nearest to a point, and its distance
proc nearest_cell {x y} {
  set best ""
  set best_distance ""
  foreach {inst place} $::cells {
    lassign $place cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# A named cluster stands on the placed cell nearest to the middle of its
# module's cells, so that it lies in a row and off the macros.
set sites {}
foreach cluster $spare_clusters {
  lassign $cluster name patterns clock
  set members {}
  foreach {inst place} $cells {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $place
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "spare cluster $name: no cell matches $patterns"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap place $members {lindex $place 0}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $members {lindex $place 1}]] / [llength $members]}]
  set anchor [lindex [nearest_cell $x $y] 0]
  lappend sites [list $name [centre $anchor] $clock]
}

# Every point of the rows lies within the aim of a cluster, since the
# clock tree, the port buffers and every repair add cells later, some of
# them in rows that placement left empty. Sites are chosen greedily, each
# where it covers the most row points still uncovered, counted in bins of
# 2 um with the aim shortened by half a bin.
set aim      [um $spare_reach_aim]
set bin      [um 2]
set bin_aim  [expr {$aim - $bin / 2}]
set stride   [um $spare_site_stride]

proc distance_to {place site} {
  expr {abs([lindex $place 0] - [lindex $site 0]) + abs([lindex $place 1] - [lindex $site 1])}
}

set points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $bin / 2}]} {$x < [$box xMax]} {incr x $bin} {
    lappend points [list $x $y]
  }
}

set weight [dict create]
foreach place $points {
  lassign $place x y
  dict incr weight [list [expr {$x / $bin}] [expr {$y / $bin}]]
}
set candidates [dict create]
foreach place $points {
  lassign $place x y
  set key [list [expr {$x / $stride}] [expr {$y / $stride}]]
  if {![dict exists $candidates $key]} {
    dict set candidates $key $place
  }
}
set candidates [dict values $candidates]

# candidates that reach each bin, and the gain of each candidate
set bin_place [dict create]
dict for {key count} $weight {
  lassign $key bin_x bin_y
  dict set bin_place $key [list [expr {$bin_x * $bin + $bin / 2}] [expr {$bin_y * $bin + $bin / 2}]]
}
# bins of the square around a place, within the shortened aim
proc bins_near {place} {
  lassign $place x y
  set span [expr {$::bin_aim / $::bin + 1}]
  set found {}
  for {set bin_x [expr {$x / $::bin - $span}]} {$bin_x <= $x / $::bin + $span} {incr bin_x} {
    for {set bin_y [expr {$y / $::bin - $span}]} {$bin_y <= $y / $::bin + $span} {incr bin_y} {
      set key [list $bin_x $bin_y]
      if {[dict exists $::bin_place $key] && [distance_to [dict get $::bin_place $key] $place] <= $::bin_aim} {
        lappend found $key
      }
    }
  }
  return $found
}

set reaching [dict create]
set gain {}
set index 0
foreach candidate $candidates {
  set total 0
  foreach key [bins_near $candidate] {
    dict lappend reaching $key $index
    incr total [dict get $weight $key]
  }
  lappend gain $total
  incr index
}

proc take_site {place} {
  foreach key [bins_near $place] {
    if {![dict exists $::covered $key]} {
      dict set ::covered $key 1
      set lost [dict get $::weight $key]
      if {[dict exists $::reaching $key]} {
        foreach index [dict get $::reaching $key] {
          lset ::gain $index [expr {[lindex $::gain $index] - $lost}]
        }
      }
    }
  }
}

set covered [dict create]
foreach site $sites {
  take_site [lindex $site 1]
}
set index 0
while 1 {
  set best [lindex [lsort -integer -decreasing -indices $gain] 0]
  if {[lindex $gain $best] == 0} {
    break
  }
  set place [lindex $candidates $best]
  lappend sites [list [format g%02d $index] $place $spare_clock]
  incr index
  take_site $place
}

# Points that the bins misjudged take a cluster of their own, the
# farthest first, until none is left beyond the aim.
set reach {}
foreach place $points {
  set distance 1e12
  foreach site $sites {
    set distance [expr {min($distance, [distance_to $place [lindex $site 1]])}]
  }
  lappend reach $distance
}
while 1 {
  set farthest [lindex [lsort -real -decreasing -indices $reach] 0]
  if {[lindex $reach $farthest] <= $aim} {
    break
  }
  set place [lindex $points $farthest]
  lappend sites [list [format g%02d $index] $place $spare_clock]
  incr index
  set position 0
  foreach point $points {
    lset reach $position [expr {min([lindex $reach $position], [distance_to $point $place])}]
    incr position
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set tie_master [$db findMaster [lindex $tech(tie_low) 0]]
set tie_pin    [lindex $tech(tie_low) 1]
set enable     [[$block findBTerm $scan_enable] getNet]
set row_width  [um $spare_row_width]
set row_height [$tie_master getHeight]

proc short_name {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}

proc place_next {inst} {
  global cursor_x cursor_y row_start row_width row_height
  $inst setLocation $cursor_x $cursor_y
  $inst setPlacementStatus PLACED
  incr cursor_x [[$inst getMaster] getWidth]
  if {$cursor_x - $row_start > $row_width} {
    set cursor_x $row_start
    incr cursor_y $row_height
  }
}

set spare_area 0
set spare_count 0
foreach site $sites {
  lassign $site cluster place clock
  lassign $place x y
  set row_start [expr {$x - $row_width / 2}]
  set cursor_x $row_start
  set cursor_y $y

  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_[short_name [$tie_master getName]]_0]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  [$tie findITerm $tie_pin] connect $tie_net
  $tie setDoNotTouch 1
  place_next $tie

  set clock_net [[$block findBTerm $clock] getNet]
  foreach entry $tech(spare) {
    lassign $entry master_name count
    set master [$db findMaster $master_name]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_[short_name $master_name]_$number]
      if {[string match SDFH* $master_name]} {
        # The flop goes on its domain's root net now, so that the stitch
        # chains it and the tree takes it as an ungated sink. It stays free
        # of dont_touch until the tree is built, which refuses such a sink.
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $enable
        [$inst findITerm CLK] connect $clock_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
      place_next $inst
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  $tie_net setDoNotTouch 1
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cell_area 0
foreach {inst place} $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set planned_reach [tcl::mathfunc::max {*}$reach]
report_to 3_1_spares.rpt {
  puts [format "clusters                %6d" [llength $sites]]
  puts [format "spare cells             %6d (tie cells apart)" $spare_count]
  puts [format "spare area              %6.1f um2 (%.2f%% of %.1f um2 placed)" \
          [expr {$spare_area / 1e6}] [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / 1e6}]]
  puts [format "reach aim               %6.1f um" $spare_reach_aim]
  puts [format "reach at creation       %6.1f um" [dbu_to_um $planned_reach]]
  puts ""
  foreach site $sites {
    lassign $site cluster place clock
    puts [format "%-10s %8.2f %8.2f  %s" $cluster [dbu_to_um [lindex $place 0]] [dbu_to_um [lindex $place 1]] $clock]
  }
}

write_stage 3_1_spares
