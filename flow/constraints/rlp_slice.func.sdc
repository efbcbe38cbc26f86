# ============================================================================
# rlp_slice.func.sdc: functional mode of the partition
# ============================================================================

set mode         func
set core_period  909

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift and test mode are off, so every clock gate
# follows its enable and the SRAMs take their own chip enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] rlp_slice.common.sdc]
