# ============================================================================
# correlation_high_capacitance.tcl: per-layer RC with three times the capacitance
# ============================================================================

# Sourced after the set-up's RC table. Each layer keeps a typical
# resistance, in kohm/um, and gets 0.6 fF/um, about three times what the
# extraction rules give, so that the estimates come out far too slow.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set_layer_rc -layer $layer -resistance 0.025 -capacitance 0.6
}
