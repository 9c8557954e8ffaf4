# ============================================================================
# unguided_net.tcl : bad input of the guide check (flow/guides.tcl)
# ============================================================================

# Reads CASE_SOURCE, takes the wires and guides off the first routed signal
# net of at least two pins that is not a trunk, as the route hold stage's
# guide file did to the repair stage's wire-buffer nets in run 18, and runs
# the check that the route hold and ECO stages make before a route. The
# check must stop with "nets to route have no guide".
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
source flow/guides.tcl

set chosen ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
  if {[$net getWire] eq "NULL" || [llength [$net getITerms]] < 2} continue
  set chosen $net
  break
}
if {$chosen eq ""} {
  error "no routed signal net in $::env(CASE_SOURCE)"
}
odb::dbWire_destroy [$chosen getWire]
$chosen clearGuides
puts "net without wires and guides: [$chosen getName]"
require_guides "unguided net case"
puts "guide check passed"
