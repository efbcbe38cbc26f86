# ============================================================================
# stage_overlap.tcl: one staging SRAM moved onto the other
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage $results/2_4_scan.odb

set west [find_macro [lindex [lindex $macro_places 0] 0]]
set east [find_macro [lindex [lindex $macro_places 1] 0]]
$east setPlacementStatus PLACED
$east setLocation {*}[$west getLocation]
$east setPlacementStatus LOCKED
write_stage 2_4_scan
