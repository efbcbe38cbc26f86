# ============================================================================
# rlp_slice.shift.sdc: scan shift mode of the partition
# ============================================================================

set mode         shift
set core_period  10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every flop takes its scan input, every clock gate is open and the
# SRAMs are held disabled, so only the chains are timed through the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] rlp_slice.common.sdc]
