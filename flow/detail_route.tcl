# ============================================================================
# detail_route.tcl : detailed routing, repair on the extracted wires and antennas
# ============================================================================

source flow/common.tcl

read_stage_db 7_global_route

# The global router still leaves met5 guides on a few hundred signal nets
# (about 270 in the guides of the second route of its stage), although their
# layer range ends at met4. met5 is kept for the power straps and the
# trunks, which carry the trunk rule, so every other net's met5 guide moves
# to met3, the horizontal layer below met4. Over the SRAMs, which block met1
# to met4, a net has no other layer, so its met5 guides there stay.
set trunk_names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_names [$net getName]
  }
}
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_macro {x0 y0 x1 y1} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      return 1
    }
  }
  return 0
}
set input  [open [file join $build_dir 7_global_route.guide]]
set output [open [file join $build_dir 8_detail_route.guide] w]
set moved 0
set trunk_boxes {}
set net_name ""
while {[gets $input line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $line ni {( )}} {
    set net_name [lindex $fields 0]
    set is_trunk [expr {[lsearch -exact $trunk_names $net_name] >= 0}]
  } elseif {[llength $fields] == 5 && [lindex $fields 4] eq "met5"} {
    if {$is_trunk} {
      lappend trunk_boxes [lrange $fields 0 3]
    } elseif {![over_macro {*}[lrange $fields 0 3]]} {
      set line [join [lreplace $fields 4 4 met3]]
      incr moved
    }
  }
  puts $output $line
}
close $input
close $output
puts "met5 guides moved to met3: $moved"
read_guides [file join $build_dir 8_detail_route.guide]
set_dont_use $dont_use_cells

set trunk_layers met4-met5
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Step times and counts go to the log and the stage report.
set report [file join $report_dir 8_detail_route.txt]
close [open $report w]
set step_start [clock seconds]

proc note {text} {
  global report step_start
  set now [clock seconds]
  set line [format "%-48s %6d s" $text [expr {$now - $step_start}]]
  set step_start $now
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The detailed router reads only the signal range of set_routing_layers
# and stops on a guide above it, so the range is opened to met5 for the
# trunk nets that the global router put there. Every other net is kept off
# met5 by obstructions, except beside the trunks' guides and over the SRAMs.
set_routing_layers -signal met1-met5 -clock $trunk_layers
set route_end_iter 40
set route_args [list \
  -droute_end_iter $route_end_iter \
  -drc_report_iter_step 5 \
  -verbose 1]

source flow/met5_keepout.tcl
set trunk_boxes [concat $trunk_boxes $macro_boxes]
set keepout [met5_keepout_create $trunk_boxes]
detailed_route -output_drc [file join $report_dir 8_route_drc.rpt] {*}$route_args
met5_keepout_remove $keepout
note "detailed route"

# The database of the route stands before the repairs below.
write_stage_db 8_0_route

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

# The stages before repair the functional mode on their own estimates, and
# the shift stage its hold and removal. The extracted wires decide whether
# a round is needed here: functional hold with under 20 ps left, or a slew
# or capacitance limit. The round runs in the router's own session: a
# router that reads back a routed database in a new session joins segments
# that end in a wire extension to the segment before them and stops with
# DRT-1010 on the diagonal. A session holds one mode's constraints, since
# reading the other mode's over them stopped the timer with a segmentation
# fault, so shift is judged at sign-off alone.
#
# Nets named after an instance are renamed first, since their SPEF nodes
# would otherwise read as that instance's pins: in run 08 the timer warned
# 1,001 times (STA-1652) and put func hold at -0.155 ns at ff, where the
# same route with the nets renamed gives +0.020 ns and the sign-off
# command's extraction +0.047 ns.
source flow/net_names.tcl
puts "nets renamed: [rename_instance_nets]"
set rcx_rules [file join $::env(FLOW_HOME) platforms sky130hd rcx_patterns.rules]
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir 8_0_route.spef]
set ::clock_tree_built 1
read_mode func
free_test_pins
foreach corner $flow_corners {
  read_spef -corner $corner [file join $build_dir 8_0_route.spef]
}

proc hold_slack {} {
  global flow_corners
  return [tcl::mathfunc::min {*}[lmap corner $flow_corners {
    expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}
  }]]
}

report_stage 8_0_route
set func_hold  [hold_slack]
set slew_count [sta::max_slew_violation_count]
set cap_count  [sta::max_capacitance_violation_count]
set need_repair [expr {$func_hold < 0.02 || $slew_count > 0 || $cap_count > 0}]
note [format "extraction: func hold %.3f ns, %d slew and %d capacitance pins" $func_hold $slew_count $cap_count]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# The trunk rule stops the global router's incremental maze stage with
# GRT-0183, so the trunks lose it while the global router works and get it
# back before each detailed route.
source flow/trunk_rules.tcl

if {$need_repair} {
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  trunk_rules_off
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin 0.05

  # Cells that kept their master are locked, so that legalization moves only
  # new and resized cells.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # A net is routed again where its pins changed, or where a cell on it is
  # new, resized or moved.
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  foreach name [dict keys $changed] {
    if {[dict exists $trunk_rules $name]} {
      error "a trunk net changed in the repair: $name"
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  trunk_rules_on
  note "repair: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] new cells, [dict size $changed] nets to route again"

  set_routing_layers -signal met1-met5 -clock $trunk_layers
  set keepout [met5_keepout_create $trunk_boxes]
  detailed_route -output_drc [file join $report_dir 8_route_drc_repair.rpt] {*}$route_args
  met5_keepout_remove $keepout
  note "detailed route after the repair"
  set drc_file [file join $report_dir 8_route_drc_repair.rpt]
} else {
  set drc_file [file join $report_dir 8_route_drc.rpt]
  note "no repair round"
}

# ----------------------------------------------------------------------------
# Antenna rounds on the routed wires
# ----------------------------------------------------------------------------

# Diodes go in only where the routed wires still break the rule, and each
# round routes again around them. The global route stage placed diodes with
# a margin of 30%; here the margin is smaller, since every diode placed on a
# routed design disturbs the wires around it: run 08's first round placed
# 2,800 diodes at 30% and its route stood at 5,002 violations after six
# iterations.
set diode_cell   sky130_fd_sc_hd__diode_2
set ratio_margin 10
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file [file join $report_dir 8_antenna_round_$round.txt]]
  note "antenna check $round: $violations nets"
  if {$violations == 0} break
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  trunk_rules_off
  repair_antennas $diode_cell -ratio_margin $ratio_margin
  trunk_rules_on
  check_placement -verbose
  global_connect
  set_routing_layers -signal met1-met5 -clock $trunk_layers
  set keepout [met5_keepout_create $trunk_boxes]
  set drc_file [file join $report_dir 8_route_drc_antenna_$round.rpt]
  detailed_route -output_drc $drc_file {*}$route_args
  met5_keepout_remove $keepout
  note "antenna repair and route $round"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open $drc_file]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel
note "router violations left: $drc_count ([file tail $drc_file])"

set antenna_nets [check_antennas -report_violating_nets -report_file [file join $report_dir 8_antennas.txt]]
set stray [llength [met5_stray_nets]]
set diodes [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $diode_cell]]
note "after routing: $antenna_nets antenna nets, $diodes diodes, $stray other nets on met5"

write_stage_db 8_detail_route

extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir 8_detail_route.spef]
foreach corner $flow_corners {
  read_spef -corner $corner [file join $build_dir 8_detail_route.spef]
}
report_stage 8_detail_route
