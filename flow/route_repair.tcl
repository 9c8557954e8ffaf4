# ============================================================================
# route_repair.tcl : repair and antenna rounds on the routed database
# ============================================================================

source flow/common.tcl

read_stage_db 8_0_route
read_guides [file join $build_dir 8_detail_route.guide]
set_dont_use $dont_use_cells

# The tree below the trunks routes on met3 and met4, as at global route.
set trunk_layers met4-met5
set tree_layers  met3-met4
set_routing_layers -signal $signal_layers -clock $tree_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source flow/step_notes.tcl
notes_begin 8_route_steps.txt a

# ----------------------------------------------------------------------------
# Routing rounds
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
source flow/met5_keepout.tcl
source flow/eco_route.tcl

# A route of this stage that ends with more violations than the route it
# started from is not built on: the stage keeps the last database whose
# route ended with no more, which is the routed database it started from
# until a round of its own does so. Run 10's detailed route ended with a
# few violations beside the trunk root, which a round does not add.
proc drc_violations {file} {
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}
set clean_db [file join $build_dir 8_0_route.odb]
set route_clean 1
set base_violations [drc_violations [file join $report_dir 8_route_drc.rpt]]
set last_violations $base_violations
note "detailed route: $base_violations violations"

proc route_result {count checkpoint} {
  global clean_db route_clean build_dir base_violations last_violations
  if {$count >= 0 && $count <= $base_violations} {
    set clean_db [file join $build_dir $checkpoint.odb]
    write_db $clean_db
    set base_violations $count
    set last_violations $count
    note "route ended with $count violations, kept as [file tail $clean_db]"
  } else {
    set route_clean 0
    note "route ended with $count violations, more than the $base_violations it started from (-1: a step stopped)"
  }
  return $count
}

# The nets of a round are routed in this session, step by step, on worker
# grids whose edges miss the pin ends that the detailed route split
# (flow/eco_route.tcl). Runs 09, 11 and 12 routed them with a whole
# detailed route instead: its first iteration stopped with DRT-1231 on nets
# that the round had not touched, removing those nets' wires (reset nets
# of hundreds of pins) brought the route back, and it then stood at 35
# (run 11) and 294 (run 12) violations in the hub. On run 11's routed
# database the step-by-step route took 29 nets to 0 violations in 14 steps.
# A step that stops the router counts as a route that did not end clean.
proc route_again {drc_file label} {
  global met5_boxes trunk_layers
  if {[catch {eco_route $drc_file $met5_boxes $trunk_layers $label} count]} {
    note "$label: $count"
    return -1
  }
  return $count
}
set met5_boxes [eco_met5_boxes [file join $build_dir 8_detail_route.guide]]
note "met5 corridors: [llength $met5_boxes] boxes"

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

# The stages before repair the functional mode on their own estimates, and
# the scan hold stage the hold and removal of shift and capture. The
# extracted wires decide whether a round is needed here: functional hold
# with under 20 ps left, or a slew or capacitance limit. A session holds one
# mode's constraints, since reading another mode's over them stopped the
# timer with a segmentation fault, so shift and capture are judged at
# sign-off alone.
#
# Nets named after an instance are renamed first, since their SPEF nodes
# would otherwise read as that instance's pins (STA-1652, 1,001 warnings and
# func hold at -0.155 ns at ff in run 08, against +0.047 ns at sign-off).
# The extraction runs in a session of its own (flow/route_extract.tcl).
source flow/net_names.tcl
puts "nets renamed: [rename_instance_nets]"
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
  set_routing_layers -signal $signal_layers -clock $tree_layers
  trunk_rules_off
  note "trunk nets kept out of the repair: [trunks_aside]"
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
  trunks_back
  trunk_rules_on
  note "repair: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] new cells, [dict size $changed] nets to route again"

  set drc_file [file join $report_dir 8_route_drc_repair.rpt]
  route_result [route_again $drc_file "route after the repair"] 8_1_repair
} else {
  set drc_file [file join $report_dir 8_route_drc.rpt]
  note "no repair round"
}

# ----------------------------------------------------------------------------
# The detailed route's last violations
# ----------------------------------------------------------------------------

# Where the detailed route ended with violations and no repair route has
# run since, the nets that its report names lose their wires and are routed
# again (run 10: 5 met1 shorts and a spacing beside the trunk root, 100 um
# east of it, from iteration 19 on). Trunk and supply nets are left as they
# are, and so are nets renamed since the report.
proc violation_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set name [string map {\\ {}} $name]
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

if {!$need_repair && $base_violations > 0} {
  set eco_nets {}
  foreach name [violation_nets [file join $report_dir 8_route_drc.rpt]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend eco_nets $name
    }
  }
  note "nets of the detailed route's violations routed again: [join $eco_nets {, }]"
  set drc_file [file join $report_dir 8_route_drc_eco.rpt]
  route_result [route_again $drc_file "route of the violations' nets"] 8_1_eco
}

# ----------------------------------------------------------------------------
# Antenna rounds on the routed wires
# ----------------------------------------------------------------------------

# Diodes go in only where the routed wires still break the rule, and each
# round routes again around them. The trunks stay out of these rounds as at
# global route (flow/trunk_rules.tcl). The global route stage placed diodes with
# a margin of 30%; here the margin is smaller, since every diode placed on a
# routed design disturbs the wires around it: run 08's first round placed
# 2,800 diodes at 30% and its route stood at 5,002 violations after six
# iterations.
#
# One round: each round's route starts over the whole design and took about
# an hour in runs 08 and 09 (run 09: 4,914 violations after its first
# iteration, 624 after its eleventh, 55 minutes), and the sign-off
# command's antenna check judges what is left.
set diode_cell     sky130_fd_sc_hd__diode_2
set ratio_margin   10
set antenna_rounds 1
for {set round 1} {$round <= $antenna_rounds && $route_clean} {incr round} {
  set violations [check_antennas -report_file [file join $report_dir 8_antenna_round_$round.txt]]
  note "antenna check $round: $violations nets"
  if {$violations == 0} break
  set_routing_layers -signal $signal_layers -clock $tree_layers
  trunk_rules_off
  note "trunk nets kept out of the antenna repair: [trunks_aside]"
  repair_antennas $diode_cell -ratio_margin $ratio_margin
  trunks_back
  trunk_rules_on
  check_placement -verbose
  global_connect
  set drc_file [file join $report_dir 8_route_drc_antenna_$round.rpt]
  route_result [route_again $drc_file "route after antenna repair $round"] 8_2_antenna_$round
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

note "router violations left: $last_violations ([file tail $clean_db])"

set antenna_nets [check_antennas -report_violating_nets -report_file [file join $report_dir 8_antennas.txt]]
set stray [llength [met5_stray_nets]]
set diodes [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $diode_cell]]
note "after routing: $antenna_nets antenna nets, $diodes diodes, $stray other nets on met5"

if {!$route_clean} {
  note "the stage keeps [file tail $clean_db], the last database whose route added no violation"
  # The copy keeps its source's date, which make would read as older than
  # this stage's stamp, so it is dated now.
  set kept [file join $build_dir 8_detail_route.odb]
  file copy -force $clean_db $kept
  file mtime $kept [clock seconds]
  set ::env(EXTRACT_STAGE) 8_detail_route
  if {[catch {exec openroad -no_init -no_splash -threads [thread_count] -exit flow/route_extract.tcl 2>@1} output]} {
    puts $output
    error "extraction of the kept database failed"
  }
  note "kept database extracted to 8_detail_route.spef"
  exit
}
write_stage_db 8_detail_route

define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms sky130hd rcx_patterns.rules]
write_spef [file join $build_dir 8_detail_route.spef]
foreach corner $flow_corners {
  read_spef -corner $corner [file join $build_dir 8_detail_route.spef]
}
report_stage 8_detail_route
