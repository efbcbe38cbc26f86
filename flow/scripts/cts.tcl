# ============================================================================
# cts.tcl: clock tree, SRAM clocks and repair behind the tree
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl

load_corners $results/3_place.odb $repair_corners
read_corner_constraints $::env(SDC)
read_wire_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $tech(dont_use)
set_dont_use [slvt_cells]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# An input that meets logic at its pin, and an output that logic drives,
# gets a buffer of fixed size, so that hold repair puts its delay cells
# behind it and never turns it into one. Inverters count as buffers, and
# outputs straight from registers stay as they are. Clocks and the scan
# controls are constant in each mode and left out.
set_opt_config -keep_port_buffers 1
set constant_ports $scan_controls
foreach clock [all_clocks] {
  lappend constant_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
}

set port_buffers {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $constant_ports} {
    continue
  }
  set inward [expr {[get_property $port direction] eq "input"}]
  set net    [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    set side [expr {$inward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {!$side || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      continue
    }
    if {$inward || ![get_property $cell is_sequential]} {
      set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
                    -buffer_name port_buffer -net_name port_buffer]
      set_dont_touch [$buffer getName]
      lappend port_buffers $name
    }
    break
  }
}
puts "port buffers: [llength $port_buffers] ports buffered"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Left on the net, the SRAMs would get a macro branch of their own,
# clocked well ahead of the registers around them.
set srams {}
foreach inst [$block getInsts] {
  if {[string match $sram_pattern [[$inst getMaster] getName]]} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend srams $inst [$pin getNet]
    $pin disconnect
  }
}
puts "clock tree: [expr {[llength $srams] / 2}] SRAM clock pins taken off the net"

# At the top, the partitions' clock pins are taken off too. On the net,
# the tree balanced each pin by the insertion delay of the partition's
# timing view, which is that of its latest register (about 200 ps at SS
# against a mean of 188 ps), and against the tree's own aim rather than the
# registers at the partition's edges: in run R29 the slices' registers
# were clocked 11 to 15 ps before the merge buffers that they feed and 41
# to 45 ps before the aligner registers that feed them, beyond the 40 ps
# of the specification's section 5.2.
set slices {}
if {[info exists slice_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      set pin [$inst findITerm $slice_clock_pin]
      lappend slices $inst [$pin getNet]
      $pin disconnect
    }
  }
  puts "clock tree: [expr {[llength $slices] / 2}] partition clock pins taken off the net"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list       $tech(clock_buffers) \
  -root_buf       $clock_root_buffer \
  -max_sink_slew  $clock_sink_slew \
  -max_skew       $clock_max_skew
estimate_parasitics -placement

# spare flops stay as they are from here on
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "clock tree: $spare_flops spare flops set dont_touch"

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Ungated nets below root, best first for a pin at x y that is to be
# clocked at target through a buffer of the given delay
proc tree_nets_for {root target x y delay} {
  set found {}
  set nets  [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $::tech(clock_buffers)} {
        continue
      }
      set output [$inst getFirstOutput]
      set child  [$output getNet]
      lappend nets $child

      set reach ""
      foreach pin [$child getITerms] {
        set box      [$pin getBBox]
        set distance [dbu_to_um [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
        if {$reach eq "" || $distance < $reach} {
          set reach $distance
        }
      }
      set miss [expr {[arrival [$inst getName]/[[$output getMTerm] getName]] + $delay - $target}]
      lappend found [list [expr {abs($miss) + $::sram_wire_weight * $reach}] $child]
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# Connects iterm to each of the first nets in turn, times pin by the
# command measure, and returns {miss net how} for the net that brings pin
# nearest to target, or best if none comes nearer; iterm is left on the
# last net tried.
proc nearest_net {iterm nets measure pin target how best} {
  foreach net [lrange $nets 0 [expr {$::sram_clock_tries - 1}]] {
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set miss [expr {abs([$measure $pin] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $how]
    }
  }
  return $best
}

# Each SRAM is driven by a buffer of its own from the ungated tree, a set
# time ahead of the registers that drive its inputs. That time covers the
# SRAM's 50 ps hold time on every input, which would otherwise take
# several delay cells a pin, while the write paths have setup to spare.
# The SRAM must see every edge, so gated nets are never used.
foreach {sram root} $srams {
  set name   [plain_name $sram]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set launch {}
  foreach clock_pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_full_name [get_cells -of_objects $clock_pin]] ne $name} {
      lappend launch [get_property $clock_pin arrival_max_rise]
    }
  }
  if {[llength $launch] == 0} {
    error "no register drives the inputs of SRAM $name"
  }
  set registers [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  set target    [expr {$registers - $sram_clock_advance}]

  set box      [[$sram findITerm $sram_clock_pin] getBBox]
  set pin_x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set sram_pin $name/$sram_clock_pin
  set nets     [tree_nets_for $root $target $pin_x $pin_y $sram_buffer_delay]

  [$sram findITerm $sram_clock_pin] connect [lindex $nets 0]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $sram_pin] \
                -buffer_name sram_clock -net_name sram_clock]
  set input  [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]

  # the first nets by estimate, each timed
  set best [nearest_net $input $nets arrival $sram_pin $target buffered ""]
  set net [lindex $best 1]
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  puts [format "clock tree: %-32s from %-24s at %5.1f ps, %5.1f ps ahead of its registers" \
          $name [$net getName] [arrival $sram_pin] [expr {$registers - [arrival $sram_pin]}]]
}

# ----------------------------------------------------------------------------
# Partitions on the register tree
# ----------------------------------------------------------------------------

# The rising arrival at SS midway between early and late, as the ports'
# reference takes it; the pin's properties would give the early arrival at
# FF. The slice-edge check in flat timing reads instead the late arrival
# of the registers on each pin's worst path (runs/slice_edges.rst).
proc mid_arrival {pin} {
  set clock [get_name [lindex [get_clocks clk_core] 0]]
  with_output_to_variable text [list report_arrival -scene SS -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
    error "no rising arrival of $clock at [get_full_name [get_pins $pin]]"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Clock pins of the top's registers that launch into, or capture from,
# the given pins of a partition
proc edge_registers {pins direction} {
  set found {}
  if {$direction eq "in"} {
    set ends [get_fanin -to $pins -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $pins -endpoints_only -flat]
  }
  foreach end $ends {
    if {[get_property $end direction] eq "input" && [get_property $end is_register_clock]} {
      set clock_pin $end
    } else {
      set cells [get_cells -quiet -of_objects $end]
      if {![llength $cells] || ![get_property $cells is_sequential] || [get_property $cells is_macro]} {
        continue
      }
      set clock_pin [lindex [get_pins -of_objects $cells -filter "is_register_clock == 1"] 0]
      if {$clock_pin eq ""} {
        continue
      }
    }
    if {[get_property [get_cells -of_objects $clock_pin] is_macro]} {
      continue
    }
    dict set found [get_full_name $clock_pin] $clock_pin
  }
  dict values $found
}

# The mean register arrival behind a partition's clock pin, at SS, from
# its own final report
proc slice_insertion {} {
  set channel [open $::slice_views/6_final_clocks.rpt]
  set text [read $channel]
  close $channel
  if {![regexp {clk_core\s+SS\s+mean register arrival\s+([-0-9.]+) ps} $text - latency]} {
    error "no mean register arrival of clk_core at SS in $::slice_views/6_final_clocks.rpt"
  }
  return $latency
}

# Each partition is clocked so that its registers' mean arrival at SS lies
# midway between those of the top's registers at its two edges, which the
# specification's section 5.2 holds within 40 ps of it: straight from a
# net of the ungated tree, or through a buffer of its own, whichever of
# the nets tried comes nearest.
foreach {slice root} $slices {
  set name     [plain_name $slice]
  set inputs   [get_pins -of_objects [get_cells $name] -filter "direction == input && name != $slice_clock_pin"]
  set outputs  [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set launch   [lmap pin [edge_registers $inputs in] {mid_arrival $pin}]
  set capture  [lmap pin [edge_registers $outputs out] {mid_arrival $pin}]
  if {![llength $launch] || ![llength $capture]} {
    error "no register of the top meets partition $name at its edges"
  }
  set registers [expr {([mean $launch] + [mean $capture]) / 2}]
  set target    [expr {$registers - [slice_insertion]}]

  set box      [[$slice findITerm $slice_clock_pin] getBBox]
  set pin_x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set slice_pin $name/$slice_clock_pin
  set iterm    [$slice findITerm $slice_clock_pin]

  # Straight on a tree net, the first nets by estimate, each timed
  set best [nearest_net $iterm [tree_nets_for $root $target $pin_x $pin_y 0] \
              mid_arrival $slice_pin $target direct ""]
  $iterm disconnect

  # Through a buffer of its own
  set nets [tree_nets_for $root $target $pin_x $pin_y $slice_buffer_delay]
  $iterm connect [lindex $nets 0]
  set buffer [insert_buffer -buffer_cell $slice_clock_buffer -load_pins [get_pins $slice_pin] \
                -buffer_name slice_clock -net_name slice_clock]
  set input  [lindex [lmap it [$buffer getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0]
  set output [$buffer getFirstOutput]
  set best   [nearest_net $input $nets mid_arrival $slice_pin $target buffered $best]
  lassign $best miss net how
  if {$how eq "buffered"} {
    $input disconnect
    $input connect $net
  } else {
    set buffer_net [$output getNet]
    $iterm disconnect
    foreach it [$buffer getITerms] {
      $it disconnect
    }
    odb::dbInst_destroy [$block findInst [$buffer getName]]
    odb::dbNet_destroy [$block findNet [$buffer_net getName]]
    $iterm connect $net
  }
  estimate_parasitics -placement
  puts [format "clock tree: %-10s %-8s from %-24s at %5.1f ps, target %5.1f; edge registers at %5.1f and %5.1f ps" \
          $name $how [$net getName] [mid_arrival $slice_pin] $target [mean $launch] [mean $capture]]
}

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

read_tree_constraints {estimate_parasitics -placement}
report_to 4_cts_tree.rpt {
  report_clock_latency
  report_clock_skew
  puts [format "setup before repair %.1f ps, hold %.1f ps at SS and %.1f ps at FF" \
          [worst_slack -max -corner SS] [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
}

repair_setup $tech(margin,cts)
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts $repair_corners
write_stage 4_cts
