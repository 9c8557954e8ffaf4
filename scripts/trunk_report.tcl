# ============================================================================
# trunk_report.tcl : core_clk trunk layers, widths and driver loads
# ============================================================================

# Run by openroad from the project's root, with BUILD_DIR and CHECK_STAGE
# (default 7_global_route). Segments come from the global route guides.

source flow/common.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_global_route"}]
set failures 0

proc pass {text} {
  puts "PASS $text"
}

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

set trunk_layers     {met4 met5}
set width_factor     2.0
set driver_limit_pf  0.200
set first_level      clk_tap_*

read_corners ss_100C_1v60
read_db [file join $build_dir $stage.odb]
set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer met5
estimate_parasitics -placement

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
  return [expr {$value / 1000.0}]
}

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

# From the clk port through every trunk cell, down to the inputs of the
# first-level buffers.
set trunk_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend trunk_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match $first_level [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail "trunk net [$net getName] reaches [$inst getName], which is no buffer"
      continue
    }
    lappend queue [$output getNet]
  }
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

# A guide longer than its own gcell is a segment. Shorter guides are the
# vias and pin access at the cells and the port.
puts [format "%-26s %-6s %10s %8s %8s  %s" net layer length_um width default placed]
set segments 0
foreach net $trunk_nets {
  set name [$net getName]
  set ndr  [$net getNonDefaultRule]
  set guides [$net getGuides]
  if {![llength $guides]} {
    fail "trunk net $name has no route"
    continue
  }
  set access 0
  foreach guide $guides {
    set box    [$guide getBox]
    set layer  [$guide getLayer]
    set long   [um [expr {max([$box dx], [$box dy])}]]
    set short  [um [expr {min([$box dx], [$box dy])}]]
    if {$long <= 1.5 * $short} {
      incr access
      continue
    }
    set default_width [um [$layer getWidth]]
    set width $default_width
    if {$ndr ne "NULL"} {
      set rule [$ndr getLayerRule $layer]
      if {$rule ne "NULL"} {
        set width [um [$rule getWidth]]
      }
    }
    set layer_name [$layer getName]
    puts [format "%-26s %-6s %10.1f %8.3f %8.3f  (%.1f %.1f) (%.1f %.1f)" $name $layer_name $long $width $default_width \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    incr segments
    if {$layer_name ni $trunk_layers} {
      fail "trunk net $name has a $long um segment on $layer_name"
    }
    if {$width < $width_factor * $default_width - 1e-6} {
      fail "trunk net $name is $width um wide on $layer_name, under twice the default"
    }
  }
  puts [format "%-26s %d guides of pin access and vias" $name $access]
}

# ----------------------------------------------------------------------------
# Driver loads
# ----------------------------------------------------------------------------

puts ""
puts [format "%-26s %-44s %10s" net driver load_pF]
foreach net $trunk_nets {
  set name [$net getName]
  set load [expr {1e12 * [sta::Net_capacitance [get_nets $name] [sta::cmd_scene] max]}]
  set driver "port clk"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  puts [format "%-26s %-44s %10.4f" $name $driver $load]
  if {$load > $driver_limit_pf} {
    fail "trunk net $name loads its driver with $load pF, over $driver_limit_pf pF"
  }
}

if {!$failures} {
  pass "trunk: [llength $trunk_nets] nets, $segments segments, all on [join $trunk_layers " and "] at twice the default width"
  puts "trunk_report: PASS"
  exit 0
}
puts "trunk_report: FAIL ($failures)"
exit 1
