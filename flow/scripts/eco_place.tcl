# ============================================================================
# eco_place.tcl: new cells placed, clocked and stitched into the chains
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl

load_corners $results/7_1_netlist.odb $repair_corners
set block [ord::get_db_block]
read_edit

set new_cells [lmap inst [$block getInsts] {expr {[is_new_cell $inst] ? $inst : [continue]}}]
set new_flops [lmap inst $new_cells {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
if {[llength $new_flops] != [llength $eco_new_registers]} {
  error "[llength $new_flops] new scan flops for [llength $eco_new_registers] new registers"
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# The fillers come out for the ECO and go back by name and place in the
# final step, all but those where new cells then stand. The rows are open
# meanwhile for the new cells and for the repair after routing.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
write_lines $results/7_2_fillers.txt $fillers
puts "eco place: [llength $fillers] fillers taken out"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at its target and is legalized with every cell of
# the start layout locked.
set targets [dict create]
foreach line [read_lines $results/7_2_targets.txt] {
  lassign [split $line " "] name x y
  dict set targets $name [list $x $y]
}
foreach inst $new_cells {
  if {![dict exists $targets [$inst getName]]} {
    error "no target for [plain_name $inst]"
  }
  $inst setLocation {*}[dict get $targets [$inst getName]]
  $inst setPlacementStatus PLACED
}

lock_start_cells
detailed_placement
check_placement

set moved {}
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  lappend moved [dbu_to_um [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
}
puts [format "eco place: %d cells legalized, %.2f um from their targets on average, %.2f at most" \
        [llength $new_cells] [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}] [tcl::mathfunc::max {*}$moved]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Leaf buffers of the clk_core tree that no clock gate feeds, each with
# its input net
proc ungated_leaves {port} {
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        incr sinks
      } elseif {[[$inst getMaster] getName] in $::tech(clock_buffers)} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks > 0 && $driver ne "NULL"} {
      set leaf [$driver getInst]
      lappend leaves $leaf [[lindex [input_iterms $leaf] 0] getNet]
    }
  }
  return $leaves
}

# Each new flop joins the group of its nearest ungated leaf, and a group
# is split along x into parts of at most eco_leaf_sinks flops. Each part
# gets a leaf buffer of its own, of that leaf's master and on that leaf's
# input net, at the part's centre. The existing leaves keep their loads.
set leaves [ungated_leaves clk_core]
set groups [dict create]
foreach flop $new_flops {
  set best ""
  foreach {leaf parent} $leaves {
    set reach [distance [centre $flop] [centre $leaf]]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $leaf]
    }
  }
  dict lappend groups [lindex $best 1] $flop
}

set index 0
dict for {leaf flops} $groups {
  set parent [dict get $leaves $leaf]
  set parts  [expr {([llength $flops] + $eco_leaf_sinks - 1) / $eco_leaf_sinks}]
  set flops  [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $flops [expr {$part * [llength $flops] / $parts}] [expr {($part + 1) * [llength $flops] / $parts - 1}]]
    set name    $eco_clock_prefix$index
    set buffer  [odb::dbInst_create $block [$leaf getMaster] $name]
    set net     [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [lindex [input_iterms $buffer] 0] connect $parent
    [$buffer getFirstOutput] connect $net
    foreach flop $members {
      [eco_iterm $flop CLK] connect $net
    }
    set xs [lmap flop $members {lindex [centre $flop] 0}]
    set ys [lmap flop $members {lindex [centre $flop] 1}]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$leaf getMaster] getWidth] / 2}] \
                        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    puts [format "eco clock: %-14s %s on %-28s %2d flops, beside %s" $name [[$leaf getMaster] getName] \
            [$parent getName] [llength $members] [plain_name $leaf]]
    incr index
  }
}
global_connect

# only the leaf buffers move
foreach inst $new_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The scan enable comes from the net of the nearest flop of the start
# layout, a leaf of the enable's buffer tree.
set start_flops [lmap inst [$block getInsts] {expr {[is_scan_flop $inst] && ![is_new_cell $inst] ? $inst : [continue]}}]
foreach flop $new_flops {
  set best ""
  foreach other $start_flops {
    set reach [distance [centre $flop] [centre $other]]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $other]
    }
  }
  [eco_iterm $flop SE] connect [[eco_iterm [lindex $best 1] SE] getNet]
}

# Flops whose clock comes through a clock gate
set gated [dict create]
foreach flop $start_flops {
  set net [[eco_iterm $flop CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match $clock_gate_pattern [[$driver getMaster] getName]]} {
      dict set gated [$flop getName] 1
      break
    }
    set net [[lindex [input_iterms $driver] 0] getNet]
  }
}

# Each new flop goes into the hop of a clk_core chain whose detour is
# shortest, between two flops of the start layout on ungated leaves, as
# the new flops are: a hop between branches of a gated and an ungated
# clock costs hold. New flops in one hop follow each other by their
# place along it.
set chains [trace_chains]
set lengths_before [lmap chain $chains {llength [lindex $chain 3]}]
set hops {}
foreach chain $chains {
  lassign $chain clock scan_in scan_out flops
  if {$clock ne "clk_core"} {
    continue
  }
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set from [lindex $flops [expr {$index - 1}]]
    set to   [lindex $flops $index]
    if {![dict exists $gated [$from getName]] && ![dict exists $gated [$to getName]]} {
      lappend hops [list $from $to [centre $from] [centre $to]]
    }
  }
}

set spliced [dict create]
foreach flop $new_flops {
  set here [centre $flop]
  set best ""
  foreach hop $hops {
    lassign $hop from to from_place to_place
    set detour [expr {[distance $from_place $here] + [distance $here $to_place] - [distance $from_place $to_place]}]
    if {$best eq "" || $detour < [lindex $best 0]} {
      set best [list $detour $from $to]
    }
  }
  lassign $best detour from to
  dict lappend spliced $to [list [distance [centre $from] $here] $flop]
}

dict for {to entries} $spliced {
  set si [eco_iterm $to SI]
  set net [$si getNet]
  $si disconnect
  foreach entry [lsort -integer -index 0 $entries] {
    set flop [lindex $entry 1]
    [eco_iterm $flop SI] connect $net
    set net [pin_net [eco_iterm $flop QN] ${eco_prefix}[regsub -all {[^A-Za-z0-9]+} [plain_name $flop] _]_QN]
  }
  $si connect $net
}

# lengths by tracing, balance as at stitching
set chains [trace_chains]
set added 0
foreach chain $chains before $lengths_before {
  incr added [expr {[llength [lindex $chain 3]] - $before}]
}
if {$added != [llength $new_flops]} {
  error "the chains grew by $added flops for [llength $new_flops] new ones"
}
check_chain_balance $chains
write_chain_record $results/7_2_chains.json $chains

# ----------------------------------------------------------------------------
# Repair before routing
# ----------------------------------------------------------------------------

# The copied cones come as synthesized, for ideal wires, and their
# counters missed setup by 300 ps once routed. Like the flow's stages
# after the tree, the new logic is therefore repaired for limits and setup
# on estimated wires before it is routed.
read_corner_constraints $::env(SDC)
read_wire_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $tech(dont_use)
set_dont_use [slvt_cells]
read_tree_constraints {estimate_parasitics -placement}
report_to 7_2_place_before.rpt {
  puts [format "before repair: setup %.1f ps (tns %.1f), hold %.1f ps at SS and %.1f ps at FF" \
          [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
          [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
}

keep_start_cells
set before [cell_names]

release_scan_controls
repair_design
hold_scan_controls
repair_setup $tech(margin,cts)
detailed_placement
check_placement

free_start_cells
lassign [name_repair_cells $before] hold_count repair_count
puts "eco place: repair added $repair_count cells and $hold_count hold cells"

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

foreach flop $new_flops {
  foreach pin {CLK D SE SI QN} {
    if {[[eco_iterm $flop $pin] getNet] eq "NULL"} {
      error "[plain_name $flop]/$pin is open"
    }
  }
}
release_start_cells
check_placement

estimate_parasitics -placement
report_stage 7_2_place $repair_corners
write_stage 7_2_place
write_verilog -remove_cells $netlist_skip_cells $results/7_2_place.v
