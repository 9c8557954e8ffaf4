# ============================================================================
# shift_hold.tcl : shift hold and removal repair after the clock tree
# ============================================================================

source flow/common.tcl

# Every other stage times the functional mode, with scan_en free so that the
# chains get hold repair there. In shift mode test_mode is 1: the clock
# multiplexers drive every domain from clk and the resets pass their
# synchronizers, so the resets are timed from their ports against the
# registers' clocks. Run 07 left them 1.571 ns short of removal at ss
# (axi_aresetn to the axi_clk domain's registers, which are clocked late
# through the axi_clk multiplexer) and 0.720 ns short of hold into the
# synchronizer's first stage. A session holds one mode's constraints, and
# reading another mode's over them stopped the timer with a segmentation
# fault, so this repair is a stage of its own. Shift setup, with a period
# of 50 ns, is judged at sign-off; functional setup is repaired again at
# global route.
read_stage_db 6_cts
set ::clock_tree_built 1
read_mode shift
set_layers
set_dont_use $dont_use_cells

estimate_parasitics -placement
report_stage 6_1_shift_before_repair

set shift_hold_margin 0.10
repair_timing -hold -hold_margin $shift_hold_margin -allow_setup_violations -verbose

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 6_1_shift

write_stage_db 6_1_shift
