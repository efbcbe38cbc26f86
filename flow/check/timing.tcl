# ============================================================================
# timing.tcl: path procedures of the routed-level timing checks
# ============================================================================

# The clock arrival at the clock pin of the register that owns pin, or ""
# where pin is a port's or belongs to no register. A timed path's
# startpoint is the launching register's output pin, whose arrival holds
# the register's clock-to-output delay as well as the clock's.
proc register_clock_arrival {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    return ""
  }
  return [get_property $clock_pin arrival_max_rise]
}
