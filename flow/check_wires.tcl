# ----------------------------------------------------------------------------
# check_wires.tcl : every signal net with two pins or more has a wire
# ----------------------------------------------------------------------------
#
# The ECO stage keeps the routing when it changes no connection, so a net
# that lost its wire on the way would be an open in the final layout. An
# incremental global route around repair_timing's Vt swaps removed the
# wires of two nets of run 12's database that way. The proc raises an error
# that names the first nets without a wire, and returns the count of nets
# that it checked.

proc check_wires {block} {
  set checked 0
  set bare {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr checked
    if {[$net getWire] eq "NULL"} {
      lappend bare [$net getName]
    }
  }
  if {$checked == 0} {
    error "check_wires: no signal net found"
  }
  if {[llength $bare]} {
    error "check_wires: [llength $bare] of $checked nets have no wire: [lrange $bare 0 9]"
  }
  return $checked
}
