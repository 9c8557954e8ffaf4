# ============================================================================
# guides.tcl : nets that the detailed router would leave unrouted
# ============================================================================

# Sourced by the route hold stage (flow/route_hold.tcl) and the ECO stage
# (flow/eco.tcl), whose caller keeps the block in the global variable
# block. The router leaves a net without wires and without a guide
# unrouted and counts no violation for it, so such a net stops the stage's
# route before it starts.
proc unguided_nets {} {
  global block
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc require_guides {label} {
  set names [unguided_nets]
  if {[llength $names]} {
    error "$label: [llength $names] nets to route have no guide: [join [lrange $names 0 9] {, }]"
  }
}
