# ============================================================================
# route_hold.tcl : shift and capture hold on the extracted routed wires
# ============================================================================

source flow/common.tcl

# The scan hold stage repairs shift and capture on placement estimates, and
# every later stage times func alone. Run 12 signed off with shift and
# capture hold at -0.047 ns at ff and removal from rst_n at -0.050 ns, where
# the scan hold stage had left 0.10 ns. Here both modes are repaired again
# on the routed database's extraction, each in a session of its own (a
# second mode's constraints over the first stopped the timer), with the
# changed nets routed globally in that session. The last step routes them
# in detail, step by step (flow/eco_route.tcl).
set step [expr {[info exists ::env(HOLD_STEP)] ? $::env(HOLD_STEP) : ""}]
set hold_margin 0.03
set trunk_layers met4-met5
set tree_layers  met3-met4

proc worst_hold {} {
  global flow_corners
  return [tcl::mathfunc::min {*}[lmap corner $flow_corners {
    expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}
  }]]
}

# ----------------------------------------------------------------------------
# Repair of one mode
# ----------------------------------------------------------------------------

if {$step in {shift capture}} {
  set input [dict get {shift 8_detail_route capture 8_hold_shift} $step]
  read_stage_db $input
  set_dont_use $dont_use_cells
  set block [ord::get_db_block]

  # The shift step keeps the repair stage's guides as its database holds
  # them. The detailed route's guide file has no entry for a net that the
  # repair stage made: read over them in run 18, it left the repair's wire
  # buffer nets without a guide, and the ECO stage's route of the three of
  # them whose drivers it resized then routed nothing there, with no router
  # violation (open nets net21343 to net21345 at sign-off).
  source flow/eco_route.tcl
  if {$step eq "capture"} {
    read_guides [file join $build_dir 8_hold_shift.guide]
  }

  set ::clock_tree_built 1
  read_mode $step
  source flow/extract.tcl
  read_stage_spefs 8_detail_route $flow_corners
  report_stage 8_hold_${step}_before_repair
  set hold [worst_hold]
  puts [format "STEP %s: hold %.3f ns on the routed wires" $step $hold]

  set changed [dict create]
  if {$hold < $hold_margin} {
    eco_snapshot

    source flow/trunk_rules.tcl
    set_routing_layers -signal $signal_layers -clock $tree_layers
    trunk_rules_off
    puts "trunk nets kept out of the repair: [trunks_aside]"
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose

    eco_legalize
    set changed [eco_changed_nets]
    eco_clear_wires $changed "$step hold repair"
    global_route -end_incremental -allow_congestion
    trunks_back
    trunk_rules_on
    puts "STEP $step: [eco_new_cells] cells added, [dict size $changed] nets to route"
    report_stage 8_hold_$step
  }

  write_guides [file join $build_dir 8_hold_$step.guide]
  write_stage_db 8_hold_$step
  set output [open [file join $build_dir 8_hold_${step}_nets.txt] w]
  puts $output [join [dict keys $changed] \n]
  close $output
  exit
}

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

if {$step eq "route"} {
  set names {}
  foreach mode {shift capture} {
    set input [open [file join $build_dir 8_hold_${mode}_nets.txt]]
    foreach name [split [read $input] \n] {
      if {$name ne "" && $name ni $names} {
        lappend names $name
      }
    }
    close $input
  }

  read_stage_db 8_hold_capture
  read_guides [file join $build_dir 8_hold_capture.guide]
  set block [ord::get_db_block]
  source flow/step_notes.tcl
  notes_begin 8_hold_steps.txt w
  note "nets changed by the shift and capture repairs: [llength $names]"

  if {[llength $names]} {
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        error "a changed net kept its wires: $name"
      }
    }
    source flow/met5_keepout.tcl
    source flow/eco_route.tcl
    source flow/guides.tcl
    require_guides "hold route"
    set met5_boxes [eco_met5_boxes [file join $build_dir 8_hold_capture.guide]]
    set count [eco_route [file join $report_dir 8_hold_drc.rpt] $met5_boxes $trunk_layers "hold route"]
    if {$count != 0} {
      error "the route of the hold repairs ended with $count violations"
    }
    set antenna_nets [check_antennas -report_violating_nets -report_file [file join $report_dir 8_hold_antennas.txt]]
    note "after the route: $antenna_nets antenna nets"
  }
  write_stage_db 8_hold
  exit
}

# ----------------------------------------------------------------------------
# Steps, each in a session of its own
# ----------------------------------------------------------------------------

foreach step {shift capture route} {
  set ::env(HOLD_STEP) $step
  set status [catch {exec openroad -no_init -no_splash -threads [thread_count] -exit [info script] 2>@1} output]
  puts $output
  if {$status} {
    error "step $step of the routed hold repair failed"
  }
}
