# ============================================================================
# cts.tcl : core_clk trunk, clock trees and post-tree repair
# ============================================================================

source flow/common.tcl

# CTS_INPUT names the input stage, 5_1_scan once the chains are stitched.
set input_stage [expr {[info exists ::env(CTS_INPUT)] && $::env(CTS_INPUT) ne "" ? $::env(CTS_INPUT) : "5_place"}]

read_stage_db $input_stage
read_mode func
free_test_pins
set_dont_use $dont_use_cells

# Non-leaf clock nets route on met4 and met5, so the tree is built and timed
# with met4 wires in place of the kit's met3 estimate.
set clock_wire_layer met4
set_wire_rc -clock -layer $clock_wire_layer

# Non-leaf clock nets, the trunk among them, take the clock layers. Leaf nets
# into registers stay on the signal layers.
set trunk_layers met4-met5
set_routing_layers -signal $signal_layers -clock $trunk_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Trunk settings
# ----------------------------------------------------------------------------

set trunk_cell       sky130_fd_sc_hd__clkbuf_16
set tap_cell         sky130_fd_sc_hd__clkbuf_16
set trunk_ndr_name   clock_trunk
set trunk_ndr_layers {met4 met5}

# About 0.15 fF/um of double-width met4 and met5 plus the pins keeps each
# driver under 0.2 pF at 1,100 um.
set trunk_segment 1100.0

# Region seeds in um from the core's southwest corner. Sinks go to the
# nearest seed, and each seed moves to the weighted centre of its sinks.
set region_seeds {
  west      {  500  550 }
  hub       { 1325 1100 }
  nw_arm    {  800 1700 }
  equalizer { 2450  800 }
  axi       { 2300  250 }
}

# Leaves at 0.23 ns at ss: about 20 flip-flops on a clkbuf_8 within 60 um.
set cts_buffers      {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 20
set cts_diameter     60

# A clock gate drives up to this many registers itself, and a tree beyond.
set gate_fanout 12

# Buffers every 100 um along the tree's branches, since the tree builder
# otherwise leaves branches of 500 um and more under one buffer.
set cts_buffer_distance 100

# ----------------------------------------------------------------------------
# Outline and root
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_w  [expr {[um [$core xMax]] - $core_x0}]
set core_h  [expr {[um [$core yMax]] - $core_y0}]

# Centroid of the L: the box less its northeast quarter.
set box_area   [expr {$core_w * $core_h}]
set notch_area [expr {$notch_fraction * $box_area}]
set root_x [expr {$core_x0 + ($box_area * $core_w / 2.0 - $notch_area * $core_w * 3.0 / 4.0) / ($box_area - $notch_area)}]
set root_y [expr {$core_y0 + ($box_area * $core_h / 2.0 - $notch_area * $core_h * 3.0 / 4.0) / ($box_area - $notch_area)}]
puts [format "trunk root: (%.1f, %.1f)" $root_x $root_y]

# ----------------------------------------------------------------------------
# Sinks and regions
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

# A clock gate counts once for each register that it drives.
set sinks {}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set weight 1
  set gclk [[$iterm getInst] findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
    set weight [expr {max(1, [llength [[$gclk getNet] getITerms]] - 1)}]
  }
  lappend sinks [list $iterm [um $x] [um $y] $weight]
}
puts "core_clk sinks on the port net: [llength $sinks]"

set centres {}
foreach {region seed} $region_seeds {
  lassign $seed x y
  dict set centres $region [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]
}

for {set round 0} {$round < 8} {incr round} {
  set members [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y weight
    set best ""
    set best_distance 1e12
    dict for {region centre} $centres {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best $region
        set best_distance $distance
      }
    }
    dict lappend members $best $sink
  }
  dict for {region list} $members {
    set sum_x 0.0
    set sum_y 0.0
    set sum_w 0.0
    foreach sink $list {
      lassign $sink iterm x y weight
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set sum_w [expr {$sum_w + $weight}]
    }
    dict set centres $region [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]
  }
}

dict for {region list} $members {
  set weight 0
  foreach sink $list {
    incr weight [lindex $sink 3]
  }
  puts [format "region %-10s %4d pins, %5d registers, centre (%.1f, %.1f)" $region [llength $list] $weight {*}[dict get $centres $region]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster $trunk_cell]
set tap_master   [[ord::get_db] findMaster $tap_cell]
set trunk_nets   {}
set trunk_insts  {}

proc add_buffer {name master x y input_net} {
  global block trunk_insts
  set inst [odb::dbInst_create $block $master $name]
  set width [um [$master getWidth]]
  $inst setLocation [dbu [expr {$x - $width / 2.0}]] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  lappend trunk_insts $inst
  return $output_net
}

# Repeaters split a run from (x0, y0) to (x1, y1), vertical leg first, so
# that no driver sees more than one segment.
proc add_run {prefix master x0 y0 x1 y1 input_net} {
  global trunk_segment trunk_nets
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $trunk_segment)))}]
  set net $input_net
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set along [expr {$length * $piece / $pieces}]
    set rise  [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set net [add_buffer ${prefix}_$piece $master $x $y $net]
    lappend trunk_nets $net
  }
  return $net
}

# Every sink leaves the port net, which then feeds only the trunk driver.
foreach sink $sinks {
  [lindex $sink 0] disconnect
}

lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set pin_x [um $pin_x]
set drive_y [expr {$core_y0 + 5.0}]
set trunk_net [add_buffer clk_trunk_0 $trunk_master $pin_x $drive_y $clock_net]
lappend trunk_nets $trunk_net
set trunk_net [add_run clk_trunk $trunk_master $pin_x $drive_y $root_x $root_y $trunk_net]

# One driver at the root for each branch, and one first-level buffer at the
# centre of each region.
set tap_nets {}
set offset 0
dict for {region list} $members {
  lassign [dict get $centres $region] tap_x tap_y
  set branch_net [add_buffer clk_root_$region $trunk_master [expr {$root_x + $offset}] $root_y $trunk_net]
  lappend trunk_nets $branch_net
  incr offset 12
  set branch_net [add_run clk_branch_$region $trunk_master $root_x $root_y $tap_x $tap_y $branch_net]
  set tap_net [add_buffer clk_tap_$region $tap_master $tap_x $tap_y $branch_net]
  foreach sink $list {
    [lindex $sink 0] connect $tap_net
  }
  lappend tap_nets $tap_net
}

# Twice the default width and spacing on met4 and met5
set ndr_widths   {}
set ndr_spacings {}
foreach name $trunk_ndr_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend ndr_widths   $name [expr {2.0 * [um [$layer getWidth]]}]
  lappend ndr_spacings $name [expr {2.0 * [um [$layer getSpacing]]}]
}
create_ndr -name $trunk_ndr_name -width $ndr_widths -spacing $ndr_spacings
$clock_net setSigType CLOCK
foreach net [concat [list $clock_net] $trunk_nets] {
  assign_ndr -ndr $trunk_ndr_name -net [$net getName]
}

global_connect
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
foreach inst $trunk_insts {
  lassign [$inst getLocation] x y
  puts [format "trunk cell %-24s %s (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder is given the nets to build, so that it leaves the trunk
# alone. These are the tap nets, the outputs of clock gates with more than
# gate_fanout registers, and the axi_clk and sample_clk nets behind their
# clock muxes with their gates.
proc gate_outputs {net} {
  global gate_fanout
  set outputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set gclk [[$iterm getInst] findITerm GCLK]
    if {$gclk ne "NULL" && [$gclk getNet] ne "NULL" && [llength [[$gclk getNet] getITerms]] - 1 > $gate_fanout} {
      lappend outputs [$gclk getNet]
    }
  }
  return $outputs
}

set build_nets $tap_nets
foreach net $tap_nets {
  lappend build_nets {*}[gate_outputs $net]
}
foreach mux {u_axi_clk_mux.u_cell u_smp_clk_mux.u_cell} {
  set net [[[$block findInst $mux] findITerm X] getNet]
  lappend build_nets $net {*}[gate_outputs $net]
}
set build_names [lsort -unique [lmap net $build_nets {$net getName}]]
puts "tree nets: [llength $build_names]"

clock_tree_synthesis \
  -clk_nets [join $build_names " "] \
  -buf_list $cts_buffers \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_mode func
free_test_pins
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

report_cts -out_file [file join $report_dir 6_cts_tree.txt]

# ----------------------------------------------------------------------------
# Region balance
# ----------------------------------------------------------------------------

# Database names carry escaped brackets. Lists here hold plain names, which
# are escaped again to find the pin.
proc plain_name {name} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}

proc find_pin {name} {
  return [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
}

proc tree_sinks {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set next ""
      foreach output {X Y GCLK} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
          set next [$out getNet]
        }
      }
      if {$next eq ""} {
        lappend pins [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]
      } else {
        lappend queue $next
      }
    }
  }
  return $pins
}

proc mean_arrival {names} {
  if {![llength $names]} {
    return 0.0
  }
  set sum 0.0
  foreach name $names {
    set value [get_property [find_pin $name] arrival_max_rise]
    set sum [expr {$sum + ($value eq "" ? 0.0 : $value)}]
  }
  return [expr {$sum / [llength $names]}]
}

# Each region's tree is built alone, so the regions arrive apart. Buffers
# ahead of the faster regions' first-level buffers bring each region's mean
# register arrival to that of the slowest region.
set region_sinks [dict create]
foreach region [dict keys $members] {
  dict set region_sinks $region [tree_sinks [[[$block findInst clk_tap_$region] findITerm X] getNet]]
}
set balance_cell sky130_fd_sc_hd__clkbuf_8
set balance_step 0.15
set slowest ""
for {set round 0} {$round < 8} {incr round} {
  set means [dict create]
  dict for {region pins} $region_sinks {
    dict set means $region [mean_arrival $pins]
  }
  if {$slowest eq ""} {
    set slowest [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "region balance $round: [join [lmap {region mean} $means {format "%s %.3f" $region $mean}] {, }]"
  set moved 0
  dict for {region mean} $means {
    if {$slowest - $mean < $balance_step} continue
    set tap [$block findInst clk_tap_$region]
    lassign [$tap getLocation] x y
    insert_buffer -buffer_cell $balance_cell -net [[[$tap findITerm A] getNet] getName] \
      -location [list [expr {[um $x] - 10.0}] [um $y]] -buffer_name clk_balance_${region}_$round
    set tap_input [[$tap findITerm A] getNet]
    $tap_input setSigType CLOCK
    assign_ndr -ndr $trunk_ndr_name -net [$tap_input getName]
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# axi_clk balance
# ----------------------------------------------------------------------------

# axi_clk arrives with core_clk at the port, and its tree is far shallower
# than the trunk. Delay cells ahead of its mux, where only the functional
# clock passes, bring its registers to the mean arrival of the core_clk
# registers that exchange data with them.
proc clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc crossing_pins {from to side} {
  set pins {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {$side eq "end"} {
      set pin [get_property [get_property $path_end endpoint] full_name]
    } else {
      set pin [get_property [get_property $path_end startpoint] full_name]
    }
    set inst [get_cells -of_objects [find_pin $pin]]
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $pins]
}

set core_side [lsort -unique [concat [crossing_pins axi_clk core_clk end] [crossing_pins core_clk axi_clk start]]]
set axi_side  [lsort -unique [concat [crossing_pins axi_clk core_clk start] [crossing_pins core_clk axi_clk end]]]
puts "crossing registers: [llength $core_side] on core_clk, [llength $axi_side] on axi_clk"

set axi_port_net [[$block findBTerm axi_clk] getNet]
lassign [[$block findInst u_axi_clk_mux.u_cell] getLocation] axi_x axi_y
set delay_cells  {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_2}
set fine_step    0.15
for {set step 0} {$step < 16} {incr step} {
  set gap [expr {[mean_arrival $core_side] - [mean_arrival $axi_side]}]
  puts [format "axi_clk balance: core_clk %.3f ns, axi_clk %.3f ns, gap %.3f ns" \
    [mean_arrival $core_side] [mean_arrival $axi_side] $gap]
  if {$gap < $fine_step} break
  set cell [expr {$gap > 0.6 ? [lindex $delay_cells 0] : [lindex $delay_cells 1]}]
  insert_buffer -buffer_cell $cell -net [$axi_port_net getName] \
    -location [list [expr {[um $axi_x] - 6.0 * ($step + 1)}] [um $axi_y]] \
    -buffer_name clk_axi_delay_$step
  estimate_parasitics -placement
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set hold_margin 0.05

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 6_cts
tee -file [file join $report_dir 6_cts.txt] -append {report_clock_skew -setup}
tee -file [file join $report_dir 6_cts.txt] -append {report_clock_skew -hold}

write_stage_db 6_cts
