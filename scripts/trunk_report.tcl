# ============================================================================
# trunk_report.tcl : core_clk trunk layers, widths and driver loads
# ============================================================================

# Run by openroad from the project's root, with BUILD_DIR and CHECK_STAGE
# (default 7_global_route). Segments come from the routed wires once the
# stage is detail routed, and from the global route guides before. The table
# is also written to reports/trunk_STAGE.txt (REPORT_DIR moves it). Loads
# come from the extracted parasitics at the slow corner where they exist (see
# stage_spef), required by PARASITICS=spef, and are estimated with met5 wires
# otherwise.

source flow/common.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_global_route"}]
set failures 0

source scripts/report_common.tcl

proc pass {text} {
  puts "PASS $text"
}

proc fail {text} {
  global failures
  puts "FAIL $text"
  if {[info exists ::report]} {
    puts $::report "FAIL $text"
  }
  incr failures
}

set trunk_layers     {met4 met5}
set width_factor     2.0
set driver_limit_pf  0.200
# The trunk ends at the first-level buffers and at the shift inputs of the
# two clock multiplexers, which have trunk branches of their own.
set first_level      {clk_tap_* *_clk_mux.u_cell}
set access_um        15.0

set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "auto"}]
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
  file mkdir $report_dir
}
set report [open [file join $report_dir trunk_$stage.txt] w]

proc report_line {text} {
  puts $text
  puts $::report $text
}

read_corners ss_100C_1v60
read_db [file join $build_dir $stage.odb]
set ::clock_tree_built 1
read_mode func
set spef [stage_spef $stage ss_100C_1v60]
if {$parasitics ne "estimate" && [file exists $spef]} {
  read_spef $spef
  set load_source "extracted, $spef"
} elseif {$parasitics eq "spef"} {
  fail "no parasitics, $spef is missing"
  set load_source "missing"
} else {
  set_wire_rc -clock -layer met5
  estimate_parasitics -placement
  set load_source "estimated from placement with met5 wires"
}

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
    set last 0
    foreach pattern $first_level {
      if {[string match $pattern [$inst getName]]} {
        set last 1
      }
    }
    if {$last || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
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

# Routed: every wire segment of the net, except pin access, which lies
# within access_um of a pin of the net and may use the lower layers. A
# segment shorter than twice its width is a via landing or a jog, and only
# its layer is judged.
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [box_list [[$iterm getInst] getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [box_list [$bterm getBBox]]
  }
  return $boxes
}

proc box_list {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near_pin {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach pin $boxes {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 - $::access_um && $x1 <= $px1 + $::access_um && $y0 >= $py0 - $::access_um && $y1 <= $py1 + $::access_um} {
      return 1
    }
  }
  return 0
}

# Each wire shape as {layer is_via x0 y0 x1 y1} in um
proc wire_shapes {wire} {
  set shapes {}
  set iterator   [odb::new_dbWirePathItr]
  set path       [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
      lappend shapes [list $layer [$shape isVia] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $iterator
  return $shapes
}

proc judge {name layer long width default_width box} {
  global trunk_layers width_factor segments
  report_line [format "%-26s %-6s %10.1f %8.3f %8.3f  (%.1f %.1f) (%.1f %.1f)" $name $layer $long $width $default_width {*}$box]
  incr segments
  if {$layer ni $trunk_layers} {
    fail [format "trunk net %s has a %.1f um segment on %s" $name $long $layer]
  }
  if {$long >= 2.0 * $width && $width < $width_factor * $default_width - 1e-6} {
    fail [format "trunk net %s is %.3f um wide on %s, under twice the default" $name $width $layer]
  }
}

report_line "Trunk of $stage, from the clk port to the first-level buffers"
report_line ""
report_line [format "%-26s %-6s %10s %8s %8s  %s" net layer length_um width default placed]
set segments 0
set routed 0
foreach net $trunk_nets {
  set name [$net getName]
  set ndr  [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    set boxes [pin_boxes $net]
    set access 0
    set vias 0
    foreach shape [wire_shapes $wire] {
      lassign $shape layer_name is_via x0 y0 x1 y1
      if {$is_via} {
        incr vias
        continue
      }
      set box [list $x0 $y0 $x1 $y1]
      if {[near_pin $box $boxes]} {
        incr access
        continue
      }
      set long  [expr {max($x1 - $x0, $y1 - $y0)}]
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      judge $name $layer_name $long $width [um [[$tech findLayer $layer_name] getWidth]] $box
    }
    report_line [format "%-26s %d wires of pin access, %d vias" $name $access $vias]
    continue
  }

  # Global route: a guide longer than its own gcell is a segment. Shorter
  # guides are the vias and pin access at the cells and the port.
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
    judge $name [$layer getName] $long $width $default_width [box_list $box]
  }
  report_line [format "%-26s %d guides of pin access and vias" $name $access]
}
set source [expr {$routed == [llength $trunk_nets] ? "routed wires" : ($routed ? "routed wires and guides" : "global route guides")}]
report_line "Segments from $source"

# ----------------------------------------------------------------------------
# Other nets on met5
# ----------------------------------------------------------------------------

# met5 carries only the power straps and the trunks, which all carry the
# trunk rule. Any other net with a wire or guide there is listed.
set intruders 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
  set on_met5 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "met5"} {
        set on_met5 1
        break
      }
    }
  } else {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "met5"} {
        set on_met5 1
        break
      }
    }
  }
  if {$on_met5} {
    incr intruders
    if {$intruders <= 20} {
      fail "net [$net getName] is no trunk and uses met5"
    }
  }
}
if {$intruders > 20} {
  fail "[expr {$intruders - 20}] more nets that are no trunk use met5"
}
report_line "nets on met5 without the trunk rule: $intruders"

# ----------------------------------------------------------------------------
# Driver loads
# ----------------------------------------------------------------------------

# Extracted loads stand only for nets that the SPEF annotates: a trunk net
# that it misses (another name, say) would show its pins alone.
set unannotated {}
if {[string match extracted* $load_source]} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  foreach text [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $text]
    if {$name ne "" && ![string match Found* $name]} {
      lappend unannotated $name
    }
  }
}

report_line ""
report_line "Loads $load_source"
report_line [format "%-26s %-44s %10s" net driver load_pF]
foreach net $trunk_nets {
  set name [$net getName]
  set load [expr {1e12 * [sta::Net_capacitance [get_nets $name] [sta::cmd_scene] max]}]
  set driver "port clk"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  report_line [format "%-26s %-44s %10.4f" $name $driver $load]
  set driver_pin [expr {$driver eq "port clk" ? "clk" : "[lindex $driver 0]/X"}]
  if {$driver_pin in $unannotated} {
    fail "trunk net $name has no parasitics in the SPEF, so its load is its pins alone"
  }
  if {$load > $driver_limit_pf} {
    fail "trunk net $name loads its driver with $load pF, over $driver_limit_pf pF"
  }
}

if {!$failures} {
  pass "trunk: [llength $trunk_nets] nets, $segments segments, all on [join $trunk_layers " and "] at twice the default width"
  report_line "trunk_report: PASS"
  close $report
  exit 0
}
report_line "trunk_report: FAIL ($failures)"
close $report
exit 1
