# ============================================================================
# dont_touch.tcl: dont_touch instances and nets of a database
# ============================================================================

set database $::env(DATABASE)
set out      $::env(OUT)
set_thread_count $::env(THREADS)

if {![file readable $database]} {
  error "$database is missing"
}

# The database holds its own masters, so no LEF or library is read.
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

# The counts let the report refuse a database of another DEF. Special nets
# are left out because a DEF writes them apart from its NETS.
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend nets $net
  }
}

set instances 0
set marked    0
set channel [open $out.part w]
puts $channel "database   $database"
puts $channel "design     [$block getName]"
puts $channel "instances  [llength [$block getInsts]]"
puts $channel "nets       [llength $nets]"
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "instance   [$inst getName]"
    incr instances
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net        [$net getName]"
    incr marked
  }
}
close $channel
file rename -force $out.part $out
puts "dont_touch: $instances instances and $marked nets of [$block getName] in $out"
