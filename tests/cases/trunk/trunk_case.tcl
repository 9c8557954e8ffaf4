# ============================================================================
# trunk_case.tcl : the trunk net of a bad-input case
# ============================================================================

# Reads CASE_SOURCE and sets block, driver (clk_trunk_0) and net (the net
# that it drives) for the case script that sources it.
read_db $::env(CASE_SOURCE)

set block  [ord::get_db_block]
set driver [$block findInst clk_trunk_0]
if {$driver eq "NULL"} {
  error "no clk_trunk_0 in $::env(CASE_SOURCE)"
}
set net [[$driver findITerm X] getNet]
