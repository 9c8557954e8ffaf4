# ============================================================================
# global_place.tcl : port buffers, ties and timing-driven global placement
# ============================================================================

source flow/common.tcl

read_stage_db 3_pdn
read_mode func
free_test_pins
set_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Each tie load gets a tie cell of its own, placed beside it, since one tie
# cell across the die breaks the slew limit.
set tie_library [get_name [get_property [lindex [get_lib_cells [lindex $tie_cell 0]] 0] library]]
repair_tie_fanout $tie_library/[lindex $tie_cell 0]/[lindex $tie_cell 2]
repair_tie_fanout $tie_library/[lindex $tie_cell 0]/[lindex $tie_cell 1]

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
