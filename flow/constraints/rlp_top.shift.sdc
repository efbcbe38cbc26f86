# ============================================================================
# rlp_top.shift.sdc: scan shift mode of the top
# ============================================================================

set mode         shift
set core_period  10000
set reg_period   10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every flop takes its scan input, every clock gate is open and the
# SRAMs are held disabled, so only the chains are timed through the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] rlp_top.common.sdc]
