# ============================================================================
# antenna.tcl : antenna repair on the routed wires
# ============================================================================

source flow/common.tcl

read_stage_db 8_2_eco_shift
set ::clock_tree_built 1
read_mode func
free_test_pins

source flow/met5_keepout.tcl

set block [ord::get_db_block]
set report [file join $report_dir 8_3_antenna.txt]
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
# Rounds
# ----------------------------------------------------------------------------

# Each round places diodes where the routed wires break the rule and routes
# the nets again. The trunk rule stops the global router's incremental maze
# stage with GRT-0183, so the trunks lose it during the repair and get it
# back before the detailed route. No trunk net takes a diode, since each
# ends on clkbuf_16 inputs.
set diode_cell   sky130_fd_sc_hd__diode_2
set ratio_margin 30
set rounds       3
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

for {set round 1} {$round <= $rounds} {incr round} {
  set violations [check_antennas -report_file [file join $report_dir 8_3_antenna_round_$round.txt]]
  note "antenna check $round: $violations nets"
  if {$violations == 0} break

  set_routing_layers -signal $signal_layers -clock met4-met5
  set trunk_rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set trunk_rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  repair_antennas $diode_cell -ratio_margin $ratio_margin
  dict for {name rule} $trunk_rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  check_placement -verbose
  global_connect
  note "antenna repair $round"

  set_routing_layers -signal met1-met5 -clock met4-met5
  set keepout [met5_keepout_create [met5_trunk_wire_boxes]]
  if {$round == 1} {
    clear_extended_wires
  }
  detailed_route -output_drc [file join $report_dir 8_3_antenna_drc_$round.rpt] \
    -droute_end_iter 40 -drc_report_iter_step 5 -verbose 1
  met5_keepout_remove $keepout
  note "detailed route $round"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_violating_nets -report_file [file join $report_dir 8_3_antennas.txt]]
set diodes [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $diode_cell]]
note "after repair: $antenna_nets antenna nets, $diodes diodes"

write_stage_db 8_3_antenna
