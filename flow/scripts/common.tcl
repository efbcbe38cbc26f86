# ============================================================================
# common.tcl: libraries, loading, floorplan procedures and stage checks
# ============================================================================

set level     $::env(LEVEL)
set results   $::env(RESULTS_DIR)
set platform  $::env(PLATFORM_DIR)
source $::env(TECH_DIR)/tech.tcl
source $::env(SETTINGS)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# SLVT is loaded with every corner and barred until timing repair
proc read_libraries {corner} {
  foreach lib [concat $::tech(libs_$corner) $::tech(libs_slvt_$corner)] {
    read_liberty $lib
  }
  foreach {name views} $::macro_libs {
    read_liberty [dict get $views $corner]
  }
}

proc read_physical {} {
  foreach lef [concat $::tech(lefs) $::macro_lefs] {
    read_lef $lef
  }
}

proc load_stage {database {corner SS}} {
  read_physical
  read_libraries $corner
  read_db $database
}

proc read_parasitics_model {} {
  source $::tech(rc)
}

proc slvt_cells {} {
  return [get_lib_cells */*_ASAP7_75t_SL]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# An SDC query that finds nothing stops the stage here. The reader alone
# would only warn and drop the constraint.
proc guard_queries {queries} {
  foreach query $queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list sdc_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
}

proc release_queries {queries} {
  foreach query $queries {
    rename ::$query ""
    rename ::sdc_$query ::$query
  }
}

proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  guard_queries $queries
  set failed [catch {read_sdc $sdc} message]
  release_queries $queries
  if {$failed} {
    error $message
  }
}

# Worst slack of the paths that start or end at a port, in ps
proc port_slack {side direction {corner ""}} {
  set ports [expr {$direction eq "from" ? [all_inputs] : [all_outputs]}]
  set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set worst ""
  foreach path [find_timing_paths -$direction $ports -path_delay $side {*}$scene] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "" : [format %.1f $worst]}]
}

# At the levels of corner_mode_levels (backend.cfg), the sessions after
# the clock tree give each corner a mode of its own (load_corners); all
# other sessions have one mode.
proc corner_mode {corner} {
  return func_$corner
}

# Runs a script in every corner's mode, and returns to the first.
proc in_every_mode {script} {
  if {![info exists ::session_corners]} {
    uplevel 1 $script
    return
  }
  foreach corner $::session_corners {
    set_mode [corner_mode $corner]
    uplevel 1 $script
  }
  set_mode [corner_mode [lindex $::session_corners 0]]
}

# The functional constraints hold the scan controls low, and a net under
# case analysis gets no buffers. Release them only around electrical repair.
proc release_scan_controls {} {
  in_every_mode {unset_case_analysis [get_ports $::scan_controls]}
}

proc hold_scan_controls {} {
  in_every_mode {set_case_analysis 0 [get_ports $::scan_controls]}
}

# ----------------------------------------------------------------------------
# Floorplan procedures
# ----------------------------------------------------------------------------

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc row_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no library has the site asap7sc7p5t"
}

# names without the netlist's escapes, g_sram[0].u_sram.u_ram
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Moves a macro by less than one track, toward the side given by the sign of
# step, so that its signal pins sit on their layer's tracks.
proc align_pins_to_tracks {inst step_x step_y} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set pin   [$iterm getBBox]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set tracks [$grid getGridY]
    set step   $step_y
  } else {
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set tracks [$grid getGridX]
    set step   $step_x
  }

  set shift ""
  foreach track $tracks {
    set offset [expr {$track - $centre}]
    if {$offset * $step >= 0 && ($shift eq "" || abs($offset) < abs($shift))} {
      set shift $offset
    }
  }
  lassign [$inst getLocation] x y
  if {[$layer getDirection] eq "HORIZONTAL"} {
    $inst setLocation $x [expr {$y + $shift}]
  } else {
    $inst setLocation [expr {$x + $shift}] $y
  }
}

proc place_fixed_macro {inst x y orientation step_x step_y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus PLACED
  align_pins_to_tracks $inst $step_x $step_y
  $inst setPlacementStatus LOCKED
  puts [format "%-36s %9.3f %9.3f  %s" [plain_name $inst] \
          {*}[lmap value [$inst getLocation] {dbu_to_um $value}] [$inst getOrient]]
}

# Row pieces narrower than the minimum width are dropped, because the tap
# rule cannot be met in them.
proc insert_taps {} {
  tapcell \
    -distance          $::tap_distance \
    -tapcell_master    $::tech(tap) \
    -endcap_master     $::tech(tap) \
    -halo_width_x      $::macro_halo \
    -halo_width_y      $::macro_halo \
    -row_min_width     $::tap_row_min_width
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

# An output of an instance that drives nothing ends no path.
proc check_constrained {} {
  set open {}
  foreach pin [sta::endpoints] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin slack_max] > 1e29} {
      lappend open [get_full_name $pin]
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, such as [lrange [lsort $open] 0 4]"
  }
  puts "constraints: all [llength [sta::endpoints]] endpoints constrained"
}

# fixed, inside the core, on the grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      lassign $other_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [expr {[llength $boxes] / 2}] fixed, inside the core and apart"
}

# every supply pin on its net, every grid in one piece
proc check_supplies {{floorplan 0}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  foreach net $::supply_nets {
    if {$floorplan} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin connected, grids of $::supply_nets whole"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

proc write_stage {name} {
  write_db $::results/$name.odb
}

proc report_to {file command} {
  tee -file $::results/$file -quiet [list uplevel 1 $command]
}
