# ============================================================================
# final.tcl : fill, extraction, final database and netlists
# ============================================================================

source flow/common.tcl

read_stage_db 8_eco
set ::clock_tree_built 1
read_mode func

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

# Fill cells carry only the rails on met1, so they go in after routing.
set fill_cells {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, DEF and netlists
# ----------------------------------------------------------------------------

# Nets named after an instance take a suffix (flow/net_names.tcl). The
# routing stage has renamed them already, and this covers a database that
# comes from elsewhere.
source flow/net_names.tcl
puts "nets renamed: [rename_instance_nets]"
set block [ord::get_db_block]

# Written before extraction, which drops the router's patches.
write_stage_db 9_final
write_def [file join $build_dir 9_final.def]

# Fill, tap and decap cells have no signal pin and stay out of the
# functional netlist.
set physical_masters {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signal_pins [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
  if {![llength $signal_pins]} {
    lappend physical_masters [$master getName]
  }
}
write_verilog -remove_cells $physical_masters [file join $build_dir 9_final.v]
write_verilog -include_pwr_gnd [file join $build_dir 9_final_power.v]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each flow corner is extracted with the kit's rules of that corner, in a
# session of its own (flow/extract.tcl). Sign-off and the views extract
# on their own.
source flow/extract.tcl
extract_stage 9_final $flow_corners

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

read_stage_spefs 9_final $flow_corners

report_stage 9_final
set report [file join $report_dir 9_final.txt]
tee -file $report -append {report_clock_skew -setup}
tee -file $report -append {report_clock_skew -hold}
tee -file $report -append -quiet {report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 5 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 5 -format end}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_cell_usage}
