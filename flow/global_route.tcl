# ============================================================================
# global_route.tcl : global route and repair on routed parasitics
# ============================================================================

source flow/common.tcl

read_stage_db 6_1_shift
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Trunk and tree layers
# ----------------------------------------------------------------------------

# The router gives its clock layer range to every clock net that reaches no
# register clock pin, and its signal range to every other net, the leaf
# nets of the tree included. Only the core_clk trunk, from the clk port to
# the first-level buffers and the multiplexers' shift inputs, may use met5.
# It is routed first and alone, on met4 and met5, and set aside. The tree
# below it, the axi_clk and sample_clk runs through their balance cells and
# multiplexers and every leaf net included, is routed next and alone, on
# met3 and met4 as both ranges, and set aside too, so that every later route
# of this stage leaves both as they are and routes the other nets on met1
# to met4. met3 and met4 are the layers that the tree stage estimates its
# wires on. Run 12 routed the tree with the signals on met1 to met4: 128 mm
# of its 171 mm of wire lay on met1 and met2, whose resistance per um is 5.7
# times that of met3 and met4, and the extracted tree was 0.49 ns later and
# 0.63 ns more skewed than the tree stage's estimate (clk_nw_arm_group_0_twin:
# 809 um of met1 and 641 um of met2 to clk_nw_arm_area_0, whose wire delay
# was 0.214 ns against 0.044 ns estimated). A probe on run 12's scan hold
# database found that the clock range alone keeps the leaf nets on met1 and
# met2 (102 mm of their 122 mm), and that a route of the tree alone with
# both ranges at met3 and met4 puts all of it there. The clocks are ideal
# while the router works.
set block [ord::get_db_block]

# The layer ranges are set again before each routing command, since the
# second command of a session otherwise gave met5 to 500 signal nets.
proc clocks_to_trunks {} {
  global block route_signal_layers clock_route_layers layer_adjustments
  set_routing_layers -signal $route_signal_layers -clock $clock_route_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set ::clock_tree_built 0
  read_mode func
  free_test_pins
  unset_propagated_clock [all_clocks]
}

# A net that is set aside keeps no wire in an estimate on the routes, so
# each trunk and tree net carries the wire load of its own route as a set
# load, in pF. Run 12 set it in farads, which the timer took as no load at
# all. On met3 to met5 a tree net's wire resistance adds a few ps at most,
# which the set load leaves out.
proc sta_net {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq ""} {
    error "net not found in the timer: $name"
  }
  return $net
}

proc clocks_whole {} {
  global aside_loads
  set ::clock_tree_built 1
  read_mode func
  free_test_pins
  if {[info exists aside_loads]} {
    dict for {name load} $aside_loads {
      set_load $load [sta_net $name]
    }
  }
}

# Wire loads of the given nets on the routes of this session, in pF
proc route_loads {nets} {
  set corner [sta::cmd_scene]
  set loads [dict create]
  foreach net $nets {
    dict set loads [$net getName] [expr {1e12 * [[sta_net [$net getName]] wire_capacitance $corner max]}]
  }
  return $loads
}

# The tree nets are marked special and their drivers firm, so that no later
# route, repair, diode pass or legalization touches them. Their sinks stay
# placed; a tree net whose pins have moved by the end of the stage is
# routed again alone.
proc tree_aside {nets} {
  global tree_firm
  set tree_firm {}
  foreach net $nets {
    $net setSpecial
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend tree_firm $inst
      }
    }
  }
}

proc tree_back {nets} {
  global tree_firm
  foreach net $nets {
    $net clearSpecial
  }
  foreach inst $tree_firm {
    $inst setPlacementStatus PLACED
  }
}

proc net_pin_places {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
  }]]
}

# Routes the given nets alone, every other net special for the route, with
# both ranges at the given layers.
proc route_alone {nets layers} {
  global block route_signal_layers clock_route_layers
  set keep_signal $route_signal_layers
  set keep_clock  $clock_route_layers
  set route_signal_layers $layers
  set clock_route_layers  $layers
  set routed [dict create]
  foreach net $nets {
    dict set routed [$net getName] 1
    $net clearSpecial
  }
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
      $net setSpecial
      lappend others $net
    }
  }
  clocks_to_trunks
  global_route -congestion_iterations 50 -verbose
  clocks_whole
  foreach net $others {
    $net clearSpecial
  }
  set route_signal_layers $keep_signal
  set clock_route_layers  $keep_clock
}

set trunk_layers met4-met5
set tree_layers  met3-met4
set route_signal_layers $signal_layers
set clock_route_layers $trunk_layers
set_routing_layers -signal $signal_layers -clock $trunk_layers

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------

# Set here and not before placement, since the placer reads them too and
# would inflate the cells. Lower layers lose more to pin access. Higher
# values on met1 and met2 (0.60 and 0.45) left the router with overflow
# after 30 extra iterations.
set layer_adjustments {
  met1 0.45
  met2 0.35
  met3 0.10
  met4 0.10
  met5 0.10
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Trunk route
# ----------------------------------------------------------------------------

# Every other net is special while the trunk routes, so that the router
# takes the trunk nets alone.
source flow/trunk_rules.tcl

clocks_to_trunks
set others {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" && ![$net isSpecial]} {
    $net setSpecial
    lappend others $net
  }
}
global_route -congestion_iterations 50 -verbose
clocks_whole
estimate_parasitics -global_routing
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  }
}
set aside_loads [route_loads $trunk_nets]
dict for {name load} $aside_loads {
  puts [format "trunk %-32s %.3f pF of wire" $name $load]
}
foreach net $others {
  $net clearSpecial
}
puts "trunk nets set aside: [trunks_aside]"

# ----------------------------------------------------------------------------
# Tree route
# ----------------------------------------------------------------------------

# Every net that the router takes for a clock, the trunks being special:
# the tree below the trunks.
clocks_to_trunks
set tree_route_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
    lappend tree_route_nets $net
  }
}
route_alone $tree_route_nets $tree_layers

# The diode passes below see no net that is set aside, and run 13's routed
# tree kept one leaf net over the rule at a register clock pin
# (clk_mid_93_clk, 437 against 400 on met3). The tree gets a pass of its
# own at the end of the stage, on its own routes, with every other net
# special. A repair on the routes after it stopped with EST-0104
# (inconsistent parasitics state), so nothing is repaired after it.
set diode_cell     sky130_fd_sc_hd__diode_2
set antenna_margin 30
proc tree_diode_pass {nets layers} {
  global block route_signal_layers clock_route_layers diode_cell antenna_margin
  set keep_signal $route_signal_layers
  set keep_clock  $clock_route_layers
  set route_signal_layers $layers
  set clock_route_layers  $layers
  set tree [dict create]
  foreach net $nets {
    dict set tree [$net getName] 1
  }
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $tree [$net getName]]} {
      $net setSpecial
      lappend others $net
    }
  }
  set cells_before [llength [$block getInsts]]
  clocks_to_trunks
  repair_antennas $diode_cell -iterations 2 -ratio_margin $antenna_margin -diode_only
  if {[catch {
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
  } message]} {
    puts "empty incremental route after the tree diodes stopped: $message"
  }
  clocks_whole
  foreach net $others {
    $net clearSpecial
  }
  set route_signal_layers $keep_signal
  set clock_route_layers  $keep_clock
  return [expr {[llength [$block getInsts]] - $cells_before}]
}
estimate_parasitics -global_routing
set tree_loads [route_loads $tree_route_nets]
set aside_loads [dict merge $aside_loads $tree_loads]
puts [format "tree route: %d nets, %.3f pF of wire" [llength $tree_route_nets] [tcl::mathop::+ 0.0 {*}[dict values $tree_loads]]]
set tree_places [dict create]
foreach net $tree_route_nets {
  dict set tree_places [$net getName] [net_pin_places $net]
}
tree_aside $tree_route_nets
set clock_route_layers $tree_layers
clocks_whole

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A full route stops the stage on overflow, and its report says where.
clocks_to_trunks
global_route \
  -congestion_iterations 50 \
  -congestion_report_file [file join $report_dir 7_congestion.rpt] \
  -verbose
clocks_whole

# ----------------------------------------------------------------------------
# Repair with the routes
# ----------------------------------------------------------------------------

# Routed wires are longer than placement's estimate, and the first run lost
# 1.3 ns of setup between the tree and global route. Setup and hold are
# repaired again with the routes' parasitics, the cells legalized, and the
# design routed again.
#
# Extracted wires load more than the global routes: in run 07 a register
# output estimated at 1.87 ns of slew here was 2.28 ns at sign-off, and the
# functional hold margin of 0.05 ns left 20 fs at the fast corner. The slew
# and capacitance limits get a margin, and hold a larger one.
set hold_margin 0.10
set slew_margin 20
set cap_margin  20

estimate_parasitics -global_routing
report_stage 7_global_route_before_repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The incremental route gave met5 to some new and moved signal nets, so the
# whole design is routed again after legalization.
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
global_connect
clocks_to_trunks
global_route \
  -congestion_iterations 50 \
  -congestion_report_file [file join $report_dir 7_congestion.rpt] \
  -verbose
clocks_whole

# The second route detours some nets near the trunk root, where run 07 had
# nets of 0.13 pF and 1.0 to 1.9 ns of slew that no repair saw. Electrical
# limits and functional hold are repaired once more on these routes, with
# an incremental route of the changed nets, with the tree below the trunks
# on its own layers, as in the full routes.
estimate_parasitics -global_routing
report_stage 7_global_route_second
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
clocks_to_trunks
global_route -end_incremental -allow_congestion
clocks_whole

# ----------------------------------------------------------------------------
# Antenna repair on the routes of this session
# ----------------------------------------------------------------------------

# The global router judges antennas on the routes that it holds. Read back
# from the guide file in a new session, the routes of run 08 showed 51 nets
# over the rule; the same stage's routes in their own session show 709, and
# the detailed routes of run 08 showed 631. So the repair runs here, ahead of
# writing the guides, with a margin for the detailed router's longer wires.
# Diodes only: a jumper lifts a wire to the layer above, which is met5 for a
# met4 wire. The trunks, which are set aside, carry their diodes from the
# tree stage.
set cells_before [llength [$block getInsts]]

# In run 10's first try, the estimate on the routes after the first diode
# pass stopped with EST-0005 (no global routes), as the router may hold its
# incremental routes as congested. An empty incremental route therefore
# allows congestion again after each pass, and should the estimate still
# stop, the design is routed again whole.
proc diode_pass {iterations} {
  global diode_cell antenna_margin
  clocks_to_trunks
  repair_antennas $diode_cell -iterations $iterations -ratio_margin $antenna_margin -diode_only
  if {[catch {
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
  } message]} {
    puts "empty incremental route after the diodes stopped: $message"
  }
  clocks_whole
}

proc routes_estimate {} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "estimate on the routes stopped: $message; routing again whole"
    clocks_to_trunks
    global_route -congestion_iterations 50 -verbose
    clocks_whole
    estimate_parasitics -global_routing
  }
}

diode_pass 3

# Each diode loads its net with about 1 fF, and run 09 put up to eleven on a
# net: at its global route 26 diode pins were over the slew limit and an SRAM
# output drove eleven loads (limit 4) at 36 fF, and after detailed routing
# 26 slew and 2 capacitance pins called for a repair on the routed wires,
# whose route did not converge. The electrical limits and functional setup
# and hold are repaired here on the routes with the diodes, the changed nets
# routed again, and the nets that this repair changed get one more diode
# pass. Setup is repaired too, since the second round above repairs only
# electrical limits and hold, and run 10's first try stood at -0.609 ns at
# ss after it (an axi_clk register through a clock gate to a core_clk
# register of the FB detector).
#
# On global routes read back from a guide file, this repair stopped with
# RSZ-0074 (no route to a pin of a net without diodes); should it stop on the
# routes of this session, the design is routed again whole and the repair
# tried once more.
proc repair_after_diodes {} {
  global slew_margin cap_margin hold_margin setup_margin
  set failed [catch {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
  } message]
  detailed_placement
  return [expr {$failed ? $message : ""}]
}

routes_estimate
report_stage 7_global_route_diodes
set message [repair_after_diodes]
if {$message ne ""} {
  puts "repair after the diodes stopped: $message; routing again whole"
  global_connect
  clocks_to_trunks
  catch {global_route -end_incremental -allow_congestion}
  global_route -congestion_iterations 50 -verbose
  clocks_whole
  estimate_parasitics -global_routing
  set message [repair_after_diodes]
  if {$message ne ""} {
    error "repair after the diodes stopped twice: $message"
  }
}
global_connect
clocks_to_trunks
global_route -end_incremental -allow_congestion
clocks_whole
diode_pass 2

check_placement -verbose
global_connect
set antenna_nets [check_antennas -report_file [file join $report_dir 7_antennas.txt]]
puts [format "antenna repair: %d cells added, %d nets over the rule on the routes" \
  [expr {[llength [$block getInsts]] - $cells_before}] $antenna_nets]

routes_estimate

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 7_global_route
set report [file join $report_dir 7_global_route.txt]
tee -file $report -append {report_clock_skew -setup}
tee -file $report -append {report_clock_skew -hold}
tee -file $report -append -quiet {report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 5 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 5 -format end}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Tree nets whose sinks moved in a legalization since the tree route are
# counted, the tree comes back and is routed again alone on its layers,
# and gets its diodes.
set moved {}
foreach net $tree_route_nets {
  if {[net_pin_places $net] ne [dict get $tree_places [$net getName]]} {
    lappend moved $net
  }
}
puts "tree nets whose pins moved since the tree route: [llength $moved]"
tree_back $tree_route_nets
route_alone $tree_route_nets $tree_layers
puts "tree diodes: [tree_diode_pass $tree_route_nets $tree_layers]"
set tree_low {}
foreach net $tree_route_nets {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {met1 met2} && [[$guide getBox] maxDXDY] > [lindex [[$block getGCellGrid] getGridX] 1]} {
      lappend tree_low [$net getName]
      break
    }
  }
}
puts "tree nets with a met1 or met2 guide longer than a gcell: [llength $tree_low] [lrange $tree_low 0 9]"

# Signal nets stay off met5, so any met5 guide other than a trunk's stops
# the stage.
set stray {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "met5"} {
      lappend stray [$net getName]
      break
    }
  }
}
if {[llength $stray]} {
  error "[llength $stray] nets other than the trunks have met5 guides, such as [join [lrange $stray 0 4] {, }]"
}

trunks_back
write_guides [file join $build_dir 7_global_route.guide]
write_stage_db 7_global_route
