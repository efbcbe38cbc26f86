# ============================================================================
# power.tcl: supply connections and power grid
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

load_stage $results/2_2_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

proc add_straps {grid straps} {
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset
  }
}

proc add_connects {grid connects} {
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core $grid_straps
add_connects core $grid_connects

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

foreach macro_grid $macro_grids {
  lassign $macro_grid cells straps connects
  define_pdn_grid -macro -cells $cells -name $cells -voltage_domains Core \
    -halo [lrepeat 4 $macro_halo]
  add_straps $cells $straps
  add_connects $cells $connects
}

pdngen
check_supplies 1
write_stage 2_3_grid
