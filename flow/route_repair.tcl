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
# The extraction runs in a session of its own for each corner, with that
# corner's kit rules (flow/route_extract.tcl, flow/extract.tcl).
source flow/net_names.tcl
puts "nets renamed: [rename_instance_nets]"
set ::clock_tree_built 1
read_mode func
free_test_pins
source flow/extract.tcl
read_stage_spefs 8_0_route $flow_corners

proc hold_slack {} {
  global flow_corners
  return [tcl::mathfunc::min {*}[lmap corner $flow_corners {
    expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}
  }]]
}

report_stage 8_0_route

# ----------------------------------------------------------------------------
# Tree balance on the routed wires
# ----------------------------------------------------------------------------

# The tree stage balances on its own estimate, whose wire loads on the long
# tree nets missed the extracted ones by -46% to +15% in run 13. Its
# registers then arrived from 0.46 ns earlier to 0.09 ns later than
# estimated, and the skew of core_clk and axi_clk grew from 0.58 ns to
# 0.90 ns. On the extraction, each branch whose earliest register arrives
# more than lift_window before the latest register of the two trees gets a
# buffer ahead of it, as at the tree stage, if its own latest register then
# stays lift_delay short of the tree's latest. Where it does not, or where
# the branch hangs on a trunk net, its branches one level down are looked
# at instead. The buffer goes in during the repair round below, whose hold
# repair and route then take it in.
set lift_cell   sky130_fd_sc_hd__clkbuf_8
set lift_window 0.40
set lift_delay  0.30
set lift_rounds 3

proc lift_sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The net that a tree cell drives, "" for a register or macro clock pin,
# and "none" for the shift input of a clock multiplexer, which func does
# not time.
proc lift_output {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  if {[string match *clk_mux* [$inst getName]] && [[$iterm getMTerm] getName] ne "A0"} {
    return none
  }
  foreach name {X GCLK} {
    set output [$inst findITerm $name]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return ""
}

# The nets of the tree below a net and its register and macro clock pins
proc tree_walk {net} {
  set nets  {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      set output [lift_output $iterm]
      if {$output eq "none"} continue
      if {$output ne ""} {
        lappend queue $output
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

proc lift_arrivals {net {offset 0.0}} {
  set values {}
  foreach iterm [lindex [tree_walk $net] 1] {
    set value [get_property [lift_sta_pin $iterm] arrival_max_rise]
    if {$value ne ""} {
      lappend values [expr {$value + $offset}]
    }
  }
  return $values
}

proc plan_lifts {net latest {offset 0.0}} {
  global lift_window lift_delay lift_trunks
  set plan {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set output [lift_output $iterm]
    if {$output in {"" none}} continue
    set values [lift_arrivals $output $offset]
    if {![llength $values] || [tcl::mathfunc::min {*}$values] > $latest - $lift_window} continue
    if {[tcl::mathfunc::max {*}$values] + $lift_delay > $latest || [dict exists $lift_trunks [$net getName]]} {
      lappend plan {*}[plan_lifts $output $latest $offset]
    } else {
      lappend plan $iterm
    }
  }
  return $plan
}

# The trunks are named here, since the repair round takes their rule off.
set lift_trunks [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set lift_trunks [$net getName] 1
  }
}
# The axi_clk tree is taken from its multiplexer's output, since a lift
# ahead of the multiplexer would delay axi_clk and not scan_clk, which
# reaches the same registers through the shift input. The sample_clk tree
# below its multiplexer is balanced for scan_clk, which reaches it through
# the shift input: its arrivals are taken in func and moved by the shift
# input's lead over the functional input. In run 14 that domain held the
# earliest scan_clk registers, and scan_clk's skew in shift was 0.647 ns
# where core_clk with axi_clk had 0.524 ns in func. Its lifts add the same
# delay to sample_clk, which has no other clock to meet.
proc mux_root {name} {
  global block
  set mux [$block findInst $name]
  set shift_lead [expr {[get_property [lift_sta_pin [$mux findITerm A1]] arrival_max_rise]
                        - [get_property [lift_sta_pin [$mux findITerm A0]] arrival_max_rise]}]
  return [list [[$mux findITerm X] getNet] $shift_lead]
}
set tree_roots [list \
  [list [[$block findBTerm clk] getNet] 0.0] \
  [list [[[$block findInst u_axi_clk_mux.u_cell] findITerm X] getNet] 0.0] \
  [mux_root u_smp_clk_mux.u_cell]]
set tree_arrivals [concat {*}[lmap root $tree_roots {lift_arrivals {*}$root}]]
set tree_latest   [tcl::mathfunc::max {*}$tree_arrivals]
set tree_earliest [tcl::mathfunc::min {*}$tree_arrivals]
set lift_plan [concat {*}[lmap root $tree_roots {plan_lifts [lindex $root 0] $tree_latest [lindex $root 1]}]]
note [format "tree on the extraction, sample_clk domain at its shift arrival: %d register and macro clock pins from %.3f to %.3f ns, %d branches to lift" \
  [llength $tree_arrivals] $tree_earliest $tree_latest [llength $lift_plan]]

# A net that loses a load to a lift keeps its extracted wire as a set load,
# in pF, since the timer drops its parasitics once its pins change.
proc insert_lifts {plan} {
  global block lift_cell
  set scene  [sta::find_scene ss_100C_1v60]
  set master [[ord::get_db] findMaster $lift_cell]
  set wires  [dict create]
  foreach iterm $plan {
    set name [[$iterm getNet] getName]
    if {![dict exists $wires $name]} {
      dict set wires $name [expr {1e12 * [[get_nets -quiet $name] wire_capacitance $scene max]}]
    }
  }
  global lift_count
  set index 0
  foreach iterm $plan {
    set net  [$iterm getNet]
    set name clk_route_lift_$lift_count
    incr lift_count
    set lift [odb::dbInst_create $block $master $name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    $lift setLocation [expr {$x - [$master getWidth] - 6 * [$block getDbUnitsPerMicron]}] $y
    $lift setPlacementStatus PLACED
    [$lift findITerm A] connect $net
    # The net takes the suffix that flow/net_names.tcl gives the tree's
    # nets, so that the extraction of a kept database, which renames in its
    # own session, names it as this database does (run 14: 128 lift nets
    # without parasitics in the route hold stage).
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$lift findITerm X] connect $output
    $iterm disconnect
    $iterm connect $output
    incr index
  }
  dict for {name load} $wires {
    set_load $load [get_nets -quiet $name]
  }
  return $index
}

set func_hold  [hold_slack]
set slew_count [sta::max_slew_violation_count]
set cap_count  [sta::max_capacitance_violation_count]

# Sign-off's extraction read more slew than this stage's while the stage
# extracted with the platform's nominal rules: 0.909 ns on four pins of
# run 13 that passed here, 0.910 ns against 0.855 ns at _062081_/Y in run
# 14 (6.5% more, with a margin of 5% here), and up to 11% more on run 11's
# final database. The stage now extracts with sign-off's rule sets
# (flow/extract.tcl); the margin stays until a run measures what is left
# of the difference. A pin within electrical_margin of its limit calls for
# a round too, and the round repairs to that margin.
set electrical_margin 12
set slew_ratio [sta::max_slew_check_slack_limit]
set cap_ratio  [sta::max_capacitance_check_slack_limit]
set need_repair [expr {$func_hold < 0.02 || $slew_count > 0 || $cap_count > 0
                       || 100.0 * min($slew_ratio, $cap_ratio) < $electrical_margin
                       || [llength $lift_plan] > 0}]
note [format "extraction: func hold %.3f ns, %d slew and %d capacitance pins, least slew and capacitance slack %.1f%% and %.1f%% of the limit" \
  $func_hold $slew_count $cap_count [expr {100.0 * $slew_ratio}] [expr {100.0 * $cap_ratio}]]

eco_snapshot

# ----------------------------------------------------------------------------
# Guides of the changed nets
# ----------------------------------------------------------------------------

# The global route stage routes the tree alone on met3 and met4
# (flow/global_route.tcl). The incremental route of a repair round routes a
# changed tree net among the signals and around their congestion: in run
# 14 a lift 11 um from the load that it took over made
# clk_hub_group_16_clk 661 um of wire where it had been 349 um (0.138
# against 0.078 pF), through a loop that its guide took north of the hub,
# and its registers, the latest of core_clk, went from 3.325 to 3.421 ns.
# On run 14's routed database, with this stage's lifts, the incremental
# route gave 13 of the 54 changed tree nets that are not new over 100 um
# more met3 and met4 guide than the global route stage had. A changed tree net
# therefore keeps its guide from the global route stage, with a box on
# every layer up to met4 from each of its pins outside it to the nearest
# gcell of that guide. A net with a pin more than tree_guide_reach gcells
# from the guide, and a new net, keep the incremental route's guide.
#
# Signal nets fared the same way in run 15: the round resized or moved the
# cells of _035053_ and reg_status[49] in the hub, and its route took them
# from 0.024 and 0.054 pF to 0.156 and 0.194 pF (kit's maximum rules),
# 14 pins over the slew limit at sign-off, which no later stage repairs.
# Every changed net that is not a lift's trunk net is therefore kept so,
# signal nets as tree nets (guide_nets signal).
set guide_nets        signal
set tree_guide_reach  4
set tree_guide_layers {li1 met1 met2 met3 met4}

proc guide_file_entries {file wanted} {
  global block
  set entries [dict create]
  set channel [open $file]
  set name ""
  while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && [string trim $line] ni {( )}} {
      set name [lindex $fields 0]
      # The global route stage's file names the tree nets before
      # flow/net_names.tcl renames them.
      if {![dict exists $wanted $name] && [dict exists $wanted ${name}_clk] && [$block findNet $name] eq "NULL"} {
        set name ${name}_clk
      }
    } elseif {[llength $fields] == 5 && [dict exists $wanted $name]} {
      dict lappend entries $name $fields
    }
  }
  close $channel
  return $entries
}

proc tree_guides {changed} {
  global block build_dir tree_roots lift_trunks tree_guide_reach tree_guide_layers guide_nets
  set tree [dict create]
  foreach root $tree_roots {
    foreach net [lindex [tree_walk [lindex $root 0]] 0] {
      set name [$net getName]
      if {[dict exists $changed $name] && ![dict exists $lift_trunks $name]} {
        dict set tree $name 1
      }
    }
  }
  set tree_count [dict size $tree]
  if {$guide_nets eq "signal"} {
    dict for {name -} $changed {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $lift_trunks $name] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set tree $name 1
      }
    }
  }
  set former [guide_file_entries [file join $build_dir 8_detail_route.guide] $tree]

  # The gcell size is the least box width, and boxes lie on its multiples.
  set gcell 0
  dict for {name boxes} $former {
    foreach box $boxes {
      set width [expr {[lindex $box 2] - [lindex $box 0]}]
      if {$gcell == 0 || $width < $gcell} {
        set gcell $width
      }
    }
  }

  set patched [dict create]
  set new_nets 0
  set far_nets {}
  set patch_boxes 0
  dict for {name -} $tree {
    if {![dict exists $former $name]} {
      incr new_nets
      continue
    }
    set boxes [dict get $former $name]
    set extra {}
    set near 1
    foreach iterm [[$block findNet $name] getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set gx [expr {$x / $gcell * $gcell}]
      set gy [expr {$y / $gcell * $gcell}]
      set covered 0
      set best_distance -1
      foreach box $boxes {
        lassign $box x1 y1 x2 y2 layer
        if {$layer in {li1 met1} && $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          set covered 1
          break
        }
        set distance [expr {(max(0, $x1 - $gx - $gcell, $gx - $x2) + max(0, $y1 - $gy - $gcell, $gy - $y2)) / $gcell}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set cx [expr {min(max($gx, $x1), $x2 - $gcell)}]
          set cy [expr {min(max($gy, $y1), $y2 - $gcell)}]
        }
      }
      if {$covered} continue
      if {$best_distance < 0 || $best_distance > $tree_guide_reach} {
        set near 0
        break
      }
      foreach layer $tree_guide_layers {
        lappend extra [list [expr {min($gx, $cx)}] [expr {min($gy, $cy)}] \
                            [expr {max($gx, $cx) + $gcell}] [expr {max($gy, $cy) + $gcell}] $layer]
      }
    }
    if {!$near} {
      lappend far_nets $name
      continue
    }
    dict set patched $name [concat $boxes $extra]
    incr patch_boxes [llength $extra]
  }

  # The incremental route's guides, with those of the changed tree nets
  # taken back, are read again for the detailed route.
  set route_file [file join $build_dir 8_repair_route.guide]
  set tree_file  [file join $build_dir 8_repair_tree.guide]
  write_guides $route_file
  set source [open $route_file]
  set target [open $tree_file w]
  set skip 0
  while {[gets $source line] >= 0} {
    set trimmed [string trim $line]
    if {[llength [split $trimmed]] == 1 && $trimmed ni {( )}} {
      set skip 0
      puts $target $line
      if {[dict exists $patched $trimmed]} {
        puts $target "("
        foreach box [dict get $patched $trimmed] {
          puts $target [join $box " "]
        }
        puts $target ")"
        dict unset patched $trimmed
        set skip 1
      }
      continue
    }
    if {!$skip} {
      puts $target $line
    }
  }
  close $source
  close $target
  if {[dict size $patched]} {
    error "tree nets without an entry in the incremental route's guides: [dict keys $patched]"
  }
  read_guides $tree_file
  note "changed nets: [dict size $tree] ($tree_count of the tree), [expr {[dict size $tree] - $new_nets - [llength $far_nets]}] on their former guides with $patch_boxes boxes added, $new_nets new, [llength $far_nets] with a pin beyond $tree_guide_reach gcells on the incremental route's guides[expr {[llength $far_nets] ? " ([join $far_nets {, }])" : ""}]"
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

  # Later rounds plan on the timer's arrivals with the set loads.
  set lift_count 0
  for {set round 0} {$round < $lift_rounds && [llength $lift_plan]} {incr round} {
    insert_lifts $lift_plan
    set arrivals [concat {*}[lmap root $tree_roots {lift_arrivals {*}$root}]]
    set lift_plan [concat {*}[lmap root $tree_roots {plan_lifts [lindex $root 0] $tree_latest [lindex $root 1]}]]
    note [format "tree lifts after round %d: %d, registers from %.3f to %.3f ns with the set loads" \
      $round $lift_count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  # The cells on the trunks keep their masters, since a resized first-level
  # buffer moves a trunk pin (run 13's database with the lifts: a resized
  # cell on clk_root_axi_clk).
  set trunk_cells [lsort -unique [concat {*}[lmap net [dict get $trunk_aside nets] {
    lmap iterm [$net getITerms] {$iterm getInst}
  }]]]
  foreach inst $trunk_cells {
    $inst setDoNotTouch 1
  }
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -hold -hold_margin 0.05
  foreach inst $trunk_cells {
    $inst setDoNotTouch 0
  }

  eco_legalize
  set changed [eco_changed_nets]

  # A macro output that repair cannot buffer from its pin is routed again:
  # run 13's u_capture.u_cap1.u_macro/dout1[0] reached a buffer 21 um away
  # over 120 um of detour along the SRAM's edge, 35.7 fF against 27.6 fF.
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set cap_report [sta::redirect_string_end]
  foreach line [split $cap_report "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin in {"" NULL} || ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set changed [$net getName] 1

    # A load taken off and put back marks the net for the global router's
    # incremental route, which would otherwise keep its old guide.
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    note "macro output over its capacitance limit routed again: $pin_name"
  }

  eco_clear_wires $changed repair
  global_route -end_incremental -allow_congestion
  tree_guides $changed
  trunks_back
  trunk_rules_on
  note "repair: [eco_new_cells] new cells, [dict size $changed] nets to route again"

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
# Three rounds: runs 14 and 15 ended their second round with one net left
# at an SRAM input (u_seq.u_nbr.u_macro/csb1 in run 15), which sign-off then
# read as an antenna violation. Run 13's one round took 9 nets to 2, and its step-by-step
# route of the diodes' nets took 39 minutes, 18 of them in incremental
# steps that stood at 4 violations, which the route now leaves early.
set diode_cell     sky130_fd_sc_hd__diode_2
set ratio_margin   10
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds && $route_clean} {incr round} {
  set violations [check_antennas -report_file [file join $report_dir 8_antenna_round_$round.txt]]
  note "antenna check $round: $violations nets"
  if {$violations == 0} break
  set_routing_layers -signal $signal_layers -clock $tree_layers
  trunk_rules_off
  note "trunk nets kept out of the antenna repair: [trunks_aside]"
  set earlier [placed_cells]
  repair_antennas $diode_cell -ratio_margin $ratio_margin

  # The repair routes the diodes' nets again without allowing congestion,
  # which marks their guides congested where the round before left
  # overflow, and the detailed router then refuses every guide (DRT-0352,
  # run 14's first antenna round after 224 nets of its repair round). An
  # empty incremental route that allows congestion writes the guides again.
  global_route -start_incremental
  legalize_diodes $earlier
  global_route -end_incremental -allow_congestion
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

# Where a round's route did not end clean, this session's design is not
# the one kept, and the kept database's antenna count is the check made at
# the start of that round.
set antenna_nets [check_antennas -report_violating_nets -report_file [file join $report_dir 8_antennas.txt]]
set stray [llength [met5_stray_nets]]
set diodes [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $diode_cell]]
if {$route_clean} {
  note "after routing: $antenna_nets antenna nets, $diodes diodes, $stray other nets on met5"
} else {
  note "after routing, in this session's design that is not kept: $antenna_nets antenna nets, $diodes diodes, $stray other nets on met5"
  if {[info exists violations]} {
    note "kept database: $violations antenna nets at the check before the round that did not end clean"
  }
}

if {!$route_clean} {
  note "the stage keeps [file tail $clean_db], the last database whose route added no violation"
  # The copy keeps its source's date, which make would read as older than
  # this stage's stamp, so it is dated now.
  set kept [file join $build_dir 8_detail_route.odb]
  file copy -force $clean_db $kept
  file mtime $kept [clock seconds]
  extract_stage 8_detail_route $flow_corners
  note "kept database extracted to 8_detail_route.CORNER.spef at $flow_corners"
  exit
}
write_stage_db 8_detail_route

# The stage's database is extracted in sessions of their own, like the
# route's (flow/route_extract.tcl), and read back here for its reports.
extract_stage 8_detail_route $flow_corners
read_stage_spefs 8_detail_route $flow_corners
report_stage 8_detail_route
