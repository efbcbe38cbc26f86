# ============================================================================
# eco_compare.tcl: margins that the top's ECO may move
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl

set database $::env(DATABASE)
set spef     [file rootname $database].spef
foreach file [list $database $spef $::env(NEW_REGISTERS)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
load_corners $database {SS FF}
read_wire_model
read_tree_constraints {read_spef $spef}

proc worst {paths} {
  if {[llength $paths] == 0} {
    error "no timing path to measure"
  }
  set slack 1e30
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Page-write port
# ----------------------------------------------------------------------------

foreach corner {SS FF} {
  puts [format "page_ready setup %s %6.1f ps" $corner \
          [worst [find_timing_paths -from [get_ports page_ready] -path_delay max -corner $corner -group_path_count 20]]]
  puts [format "page_ready hold  %s %6.1f ps" $corner \
          [worst [find_timing_paths -from [get_ports page_ready] -path_delay min -corner $corner -group_path_count 20]]]
}

# ----------------------------------------------------------------------------
# Core registers of release 1.0
# ----------------------------------------------------------------------------

# The new registers are those that the ECO's netlist step lists, so that
# both layouts are measured on the same flops.
source $::env(NEW_REGISTERS)
set new [dict create]
foreach name $eco_new_registers {
  dict set new $name 1
}
set flops {}
foreach cell [get_cells -quiet u_core_regs.*] {
  if {[get_property $cell is_sequential] && ![dict exists $new [get_full_name $cell]]} {
    lappend flops $cell
  }
}
set pins [get_pins -of_objects $flops -filter "direction == input && name != CLK"]
puts "core-register flops of release 1.0: [llength $flops]"
foreach corner {SS FF} {
  set paths [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 5000 -endpoint_path_count 1]
  set missed 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr missed
    }
  }
  puts [format "core-register hold  %s %6.1f ps, %d of %d endpoints below 0" $corner [worst $paths] $missed [llength $paths]]
  set paths [find_timing_paths -to $pins -path_delay max -corner $corner -group_path_count 5000 -endpoint_path_count 1]
  puts [format "core-register setup %s %6.1f ps" $corner [worst $paths]]
}

# ----------------------------------------------------------------------------
# Whole level
# ----------------------------------------------------------------------------

foreach corner {SS FF} {
  puts [format "level setup %s %6.1f ps, hold %6.1f ps" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
