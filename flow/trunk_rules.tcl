# ============================================================================
# trunk_rules.tcl : take the trunk rule off the trunks and put it back
# ============================================================================

# The trunk rule stops the global router's incremental maze stage with
# GRT-0183, so the trunks lose it while the global router works
# incrementally and get it back before the next route. The caller keeps the
# block in the global variable block.
proc trunk_rules_off {} {
  global block trunk_rules
  set trunk_rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set trunk_rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
}

proc trunk_rules_on {} {
  global block trunk_rules
  dict for {name rule} $trunk_rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
}
