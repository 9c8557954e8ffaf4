# ============================================================================
# detail_route.tcl : detailed routing from the global routes
# ============================================================================

source flow/common.tcl

read_stage_db 7_global_route

# met5 carries the power straps and the trunks alone. The trunks' met5
# guides are kept, moved off gcell rows where the trunk rule cannot fit
# between the met5 straps (flow/trunk_guides.tcl), and met5 is obstructed
# everywhere else. The copy stops on a met5 guide of a net other than a
# trunk.
source flow/trunk_guides.tcl
set trunk_names [trunk_net_names]
trunk_guides_copy [file join $build_dir 7_global_route.guide] \
  [file join $build_dir 8_detail_route.guide] $trunk_names
set trunk_boxes [trunk_guide_boxes [file join $build_dir 8_detail_route.guide] $trunk_names]
read_guides [file join $build_dir 8_detail_route.guide]
set_dont_use $dont_use_cells

set trunk_layers met4-met5
set tree_layers  met3-met4
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Step times and counts go to the log and to reports/8_route_steps.txt.
source flow/step_notes.tcl
notes_begin 8_route_steps.txt w

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The detailed router reads only the signal range of set_routing_layers
# and stops on a guide above it, so the range is opened to met5 for the
# trunk nets that the global router put there. Every other net is kept off
# met5 by obstructions, except beside the trunks' guides.
set_routing_layers -signal met1-met5 -clock $trunk_layers
# Run 14's two routes reached 3 violations at iterations 21 and 20 and
# stood there to the end of a 40-iteration schedule; the repair stage's
# step-by-step route cleared the 3. Run 13's first route went from 2 at
# iteration 21 to 0 at iteration 30. The routes end after 24 iterations,
# and what they leave goes to the repair stage's route.
set route_end_iter 24
set route_args [list \
  -droute_end_iter $route_end_iter \
  -drc_report_iter_step 5 \
  -verbose 1]

source flow/met5_keepout.tcl

set keepout [met5_keepout_create $trunk_boxes]
detailed_route -output_drc [file join $report_dir 8_route_drc.rpt] {*}$route_args
met5_keepout_remove $keepout
note "detailed route"
report_trunk_layers $trunk_names

# ----------------------------------------------------------------------------
# Antenna round
# ----------------------------------------------------------------------------

# One antenna repair on the detailed routes and a route around the new
# diodes, in this session: the router reading a routed database in a new
# session stopped with DRT-1010 (runs 07 and 09), and run 11's repair stage
# never reached its antenna round. The trunks, which carry their diodes from
# the tree stage, stay aside.
source flow/trunk_rules.tcl
set block [ord::get_db_block]
set antenna_nets [check_antennas -report_file [file join $report_dir 8_antennas_routed.txt]]
note "antenna check after the detailed route: $antenna_nets nets"
if {$antenna_nets > 0} {
  set cells_before [llength [$block getInsts]]
  puts "trunk nets kept out of the antenna repair: [trunks_aside]"
  # The repair routes the nets that it gives diodes again on the global
  # router's ranges: signals on met1 to met4 and the tree on met3 and met4,
  # as at global route, and not the detailed router's range up to met5.
  set_routing_layers -signal $signal_layers -clock $tree_layers
  set earlier [placed_cells]
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
  legalize_diodes $earlier
  set_routing_layers -signal met1-met5 -clock $trunk_layers
  trunks_back
  check_placement -verbose
  global_connect
  note "antenna repair: [expr {[llength [$block getInsts]] - $cells_before}] diodes"
  set keepout [met5_keepout_create $trunk_boxes]
  detailed_route -output_drc [file join $report_dir 8_route_drc.rpt] {*}$route_args
  met5_keepout_remove $keepout
  note "detailed route around the diodes: [check_antennas -report_file [file join $report_dir 8_antennas_routed.txt]] antenna nets"
  report_trunk_layers $trunk_names
}

write_stage_db 8_0_route
