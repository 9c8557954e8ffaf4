# ============================================================================
# trunk_route.tcl : detailed route of the clock trunks alone
# ============================================================================

source flow/common.tcl

read_stage_db 7_global_route

# The trunks' met5 guides move where the trunk rule cannot fit between the
# met5 straps (flow/trunk_guides.tcl). The guide file written here is the
# one that the detailed route stage reads; it stops on a met5 guide of a net
# other than a trunk.
source flow/trunk_guides.tcl
source flow/step_notes.tcl
notes_begin 7_1_trunk_route_steps.txt w
set block [ord::get_db_block]
set trunk_names [trunk_net_names]
trunk_guides_copy [file join $build_dir 7_global_route.guide] \
  [file join $build_dir 8_detail_route.guide] $trunk_names
set trunk_boxes [trunk_guide_boxes [file join $build_dir 8_detail_route.guide] $trunk_names]

# The trunks are routed alone, every other net special for the route, so
# that no signal net takes the room between the straps that the trunk rule
# needs (run 18: clk_root_hub and clk_root_nw_arm, whose routes alone lay on
# met4 and met5, ran 31.6 and 63.8 um of met3 in the full route). The
# detailed route stage keeps their wires and routes the rest. The guides
# are read with the other nets special, since the detailed router stops
# with DRT-0218 on a special net that has guides, and a second route in the
# same session after the specials were cleared stopped the same way.
set others {}
foreach net [$block getNets] {
  if {[lsearch -exact $trunk_names [$net getName]] < 0 && ![$net isSpecial]} {
    $net setSpecial
    lappend others $net
  }
}
read_guides [file join $build_dir 8_detail_route.guide]
set_routing_layers -signal met1-met5 -clock met4-met5
source flow/met5_keepout.tcl
set keepout [met5_keepout_create $trunk_boxes]
detailed_route -output_drc [file join $report_dir 7_1_trunk_route_drc.rpt] \
  -droute_end_iter 24 -drc_report_iter_step 5 -verbose 1
met5_keepout_remove $keepout
foreach net $others {
  $net clearSpecial
}
note "detailed route of the [llength $trunk_names] trunk nets alone"
report_trunk_layers $trunk_names

write_stage_db 7_1_trunk
