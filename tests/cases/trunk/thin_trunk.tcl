# ============================================================================
# thin_trunk.tcl : trunk net on met3 at default width
# ============================================================================

# Writes CASE_TARGET, a copy of CASE_SOURCE in which the net driven by
# clk_trunk_0 loses the trunk rule. Once the net is routed, its wire is
# replaced by one default-width met3 path of 200 um from the driver.
source [file join [file dirname [info script]] trunk_case.tcl]
$net setNonDefaultRule NULL

if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
  set wire    [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  lassign [$driver getLocation] x y
  $encoder begin $wire
  $encoder newPath [[ord::get_db_tech] findLayer met3] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 200 * [$block getDbUnitsPerMicron]}] $y
  $encoder end
}

write_db $::env(CASE_TARGET)
