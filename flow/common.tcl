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

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc write_stage_db {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
}
