# ============================================================================
# global_place.tcl: constraint, macro and supply checks, global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

load_stage $results/2_4_scan.odb
read_constraints $::env(SDC)
read_parasitics_model
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constrained
check_macros
check_supplies 1

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# SLVT is left to timing repair
set_dont_use $tech(dont_use)
set_dont_use [slvt_cells]

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_to 3_1_global.rpt {
  report_worst_slack -max
  report_tns
  report_design_area
}

write_stage 3_1_global
