# ============================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ============================================================================

source flow/common.tcl

read_stage_db 3_pdn
read_mode func
set_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports skips inputs under case analysis, so the mode pins get theirs
# here. They switch between modes and are loaded across the die.
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set timing_args {}
if {$timing_driven} {
  lappend timing_args -timing_driven
}

global_placement {*}$timing_args \
  -density   $place_density \
  -pad_left  $place_pad_global \
  -pad_right $place_pad_global

# Port and repair buffers join the supply nets.
global_connect

estimate_parasitics -placement

report_stage 4_global_place

write_stage_db 4_global_place
