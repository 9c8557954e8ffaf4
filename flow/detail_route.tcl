# ============================================================================
# detail_route.tcl : antenna repair and detailed routing
# ============================================================================

source flow/common.tcl

read_stage_db 7_global_route

# The global router still leaves met5 guides on a few hundred signal nets
# (about 270 in the guides of the second route of its stage), although their
# layer range ends at met4. met5 is kept for the power straps and the
# trunks, which carry the trunk rule, so every other net's met5 guide moves
# to met3, the horizontal layer below met4.
set trunk_names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_names [$net getName]
  }
}
set input  [open [file join $build_dir 7_global_route.guide]]
set output [open [file join $build_dir 8_detail_route.guide] w]
set moved 0
set trunk_boxes {}
set net_name ""
while {[gets $input line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $line ni {( )}} {
    set net_name [lindex $fields 0]
    set is_trunk [expr {[lsearch -exact $trunk_names $net_name] >= 0}]
  } elseif {[llength $fields] == 5 && [lindex $fields 4] eq "met5"} {
    if {$is_trunk} {
      lappend trunk_boxes [lrange $fields 0 3]
    } else {
      set line [join [lreplace $fields 4 4 met3]]
      incr moved
    }
  }
  puts $output $line
}
close $input
close $output
puts "met5 guides moved to met3: $moved"
read_guides [file join $build_dir 8_detail_route.guide]
set ::clock_tree_built 1
read_mode func
free_test_pins
set_dont_use $dont_use_cells

set trunk_layers met4-met5
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Step times and counts go to the log and the stage report.
set report [file join $report_dir 8_detail_route.txt]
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
# Antenna repair on the global routes
# ----------------------------------------------------------------------------

# The ratio margin leaves room for the detailed router's longer wires, so
# that few nets need a second repair after routing.
set diode_cell   sky130_fd_sc_hd__diode_2
set ratio_margin 30

# One pass only. After its incremental reroute the global router works from
# the routes stored in the database, which show many times the violations
# of the guide file, and further passes would place diodes for those. The
# antenna stage after detailed routing judges the real wires.
repair_antennas $diode_cell -iterations 1 -ratio_margin $ratio_margin
check_placement -verbose
global_connect
note "antenna repair on global routes"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The detailed router reads only the signal range of set_routing_layers
# and stops on a guide above it, so the range is opened to met5 for the
# trunk nets that the global router put there. Every other net is kept off
# met5 by obstructions beside the trunks' guides.
set_routing_layers -signal met1-met5 -clock $trunk_layers
set route_end_iter 40
set route_args [list \
  -droute_end_iter $route_end_iter \
  -drc_report_iter_step 5 \
  -verbose 1]

source flow/met5_keepout.tcl
set keepout [met5_keepout_create $trunk_boxes]
detailed_route -output_drc [file join $report_dir 8_route_drc.rpt] {*}$route_args
met5_keepout_remove $keepout
note "detailed route"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open [file join $report_dir 8_route_drc.rpt]]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel
note "router violations left: $drc_count"

set antenna_nets [check_antennas -report_violating_nets -report_file [file join $report_dir 8_antennas.txt]]
note "after routing: $antenna_nets antenna nets"

write_stage_db 8_detail_route
