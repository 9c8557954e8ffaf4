# ============================================================================
# place.tcl : repair and detailed placement
# ============================================================================

source flow/common.tcl

read_stage_db 4_global_place
read_mode func
free_test_pins
set_layers
set_dont_use $dont_use_cells

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The constant on test_mode keeps buffer_ports and repair off its net,
# which runs from the south edge to the clock muxes and reset bypasses, so
# the net is repaired with the pin free.
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Hold waits for the clock tree, whose skew it depends on.
repair_timing -setup -setup_margin $setup_margin -verbose

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
report_stage 5_place

write_stage_db 5_place
