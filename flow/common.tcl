# ============================================================================
# common.tcl : kit views, corners and constraints for OpenROAD stages
# ============================================================================

source flow/settings.tcl

set build_dir  $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Extra settings for a single run, such as a test case
if {[info exists ::env(SETTINGS_EXTRA)] && $::env(SETTINGS_EXTRA) ne ""} {
  source $::env(SETTINGS_EXTRA)
}

proc read_corners {corners} {
  global corner_libs kit_dir sram_masters
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $corner_libs $corner]
    foreach sram $sram_masters {
      read_liberty -corner $corner [file join $kit_dir ${sram}_TT_1p8V_25C.lib]
    }
  }
}

proc read_lefs {} {
  global kit_tech_lef kit_cell_lef kit_dir sram_masters
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach sram $sram_masters {
    read_lef [file join $kit_dir ${sram}.lef]
  }
}

proc read_stage_db {stage} {
  global build_dir flow_corners
  read_corners $flow_corners
  read_db [file join $build_dir $stage.odb]
}

proc read_mode {mode} {
  global kit_rc_script
  read_sdc constraints/$mode.sdc
  source $kit_rc_script
}

# The flow times the functional mode with the scan enable free, so that
# repair also buffers its net and the shift paths get hold repair. test_mode
# stays at 0, since with it free the reset bypass would put every register's
# clear under the one-period bound of the reset ports.
proc free_test_pins {} {
  unset_case_analysis [get_ports scan_en]
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc write_stage_db {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
}

# Timing and area of a stage: setup at the slow corner, hold at the fast one.
proc report_stage {stage} {
  global report_dir
  set file [file join $report_dir $stage.txt]
  set slow [sta::find_scene ss_100C_1v60]
  set fast [sta::find_scene ff_n40C_1v95]
  set summary [format "setup ss_100C_1v60: WNS %.3f ns, TNS %.3f ns\nhold  ff_n40C_1v95: WNS %.3f ns, TNS %.3f ns" \
    [expr {1e9 * [sta::worst_slack_scene $slow max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}] \
    [expr {1e9 * [sta::worst_slack_scene $fast min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
  puts $summary
  set channel [open $file w]
  puts $channel $summary
  close $channel
  tee -file $file -append {report_design_area}
  tee -file $file -append -quiet {report_checks -path_delay max -corner ss_100C_1v60 -format full_clock_expanded -fields {slew cap fanout}}
  tee -file $file -append -quiet {report_checks -path_delay min -corner ff_n40C_1v95 -format full_clock_expanded}
}

# Cells placed before an antenna repair
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend cells $inst
    }
  }
  return $cells
}

# repair_antennas places its diodes without the tie cells' padding, and a
# diode beside a conb_1 stops the placement check (DPL-0033). The diodes are
# legalized again with every earlier cell locked, so that no routed cell
# moves. In the repair and ECO stages an incremental global route follows,
# which routes the nets of the diodes that moved. The detailed route stage
# has none: the route that followed one there stopped with DRT-0218 on the
# trunk nets' met5 guides. A moved diode's net keeps its repair guide there.
proc legalize_diodes {earlier} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  foreach inst $earlier {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $earlier {
    $inst setPlacementStatus PLACED
  }
}
