# ============================================================================
# place.tcl: electrical repair, timing repair and detailed placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

load_stage $results/3_2_stitch.odb
read_constraints $::env(SDC)
read_parasitics_model
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

set_dont_use $tech(dont_use)
set_dont_use [slvt_cells]
estimate_parasitics -placement
release_scan_controls
repair_design
hold_scan_controls
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# SLVT is freed here only
unset_dont_use [slvt_cells]
set_dont_use $tech(dont_use)
estimate_parasitics -placement
repair_timing -setup -setup_margin $tech(margin,place)
detailed_placement
check_placement

check_macros
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# scan enable tree: loads of the port's own net
set enable_loads [llength [[[$block findBTerm $scan_enable] getNet] getITerms]]

estimate_parasitics -placement
report_to 3_place.rpt {
  puts [format "standard cells          %6d" $cells]
  puts [format "SLVT cells              %6d (%.1f%%, limit %d%%)" $slvt [expr {100.0 * $slvt / $cells}] $slvt_share_limit]
  puts [format "loads on %-14s %6d" $scan_enable $enable_loads]
  report_design_area
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded
}

write_stage 3_place
write_def $results/3_place.def
