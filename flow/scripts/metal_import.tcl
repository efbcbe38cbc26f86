# ============================================================================
# metal_import.tcl: database of the spliced ECO layout
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# A DEF carries no dont_touch, so the spares and their tie nets take it
# again, the used ones too.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "metal import: $spares spare cells dont_touch"

set database $results/7_1_patch.odb
if {[info exists ::env(ECO_DATABASE)]} {
  set database $::env(ECO_DATABASE)
}
write_db $database
