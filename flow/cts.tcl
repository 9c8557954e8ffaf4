# ============================================================================
# cts.tcl : core_clk trunk, clock trees and post-tree repair
# ============================================================================

source flow/common.tcl

# CTS_INPUT names the input stage, the scan-stitched database by default.
set input_stage [expr {[info exists ::env(CTS_INPUT)] && $::env(CTS_INPUT) ne "" ? $::env(CTS_INPUT) : "5_1_scan"}]

read_stage_db $input_stage
read_mode func
free_test_pins
set_dont_use $dont_use_cells

# Trunk nets route on met4 and met5. The tree below them is estimated with
# the kit's met3 clock wires, as every later stage does.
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
# Tree settings
# ----------------------------------------------------------------------------

set trunk_cell       sky130_fd_sc_hd__clkbuf_16
set branch_cell      sky130_fd_sc_hd__clkbuf_16
set leaf_cell        sky130_fd_sc_hd__clkbuf_8
set trunk_ndr_name   clock_trunk
set trunk_ndr_layers {met4 met5}

# Trunk loads are planned as sign-off extracts them. Run 15's detailed
# route, extracted with the kit's maximum rules at ss, carried 0.17 to
# 0.25 fF of wire per um of routed trunk and up to 0.232 fF per um of a
# trunk net's half perimeter (clk_root_equalizer), and each clkbuf_16
# input with its diode added 8.9 fF; clk_trunk_0 reached 0.207 pF,
# clk_root_nw_arm 0.211 pF and clk_root_equalizer 0.201 pF against the
# plan's 0.2 pF, with runs of 610 to 800 um. Each trunk net is planned at
# trunk_wire_cap per um of its half perimeter and receiver_cap for each
# receiver. That sets the longest run from one driver to one receiver
# (trunk_segment), whose half perimeter is its length, at the limit, and
# the reach from a root driver to a first-level buffer with its twins
# (tap_reach, below), whose spread the plan counts less closely, at
# trunk_load.
set trunk_wire_cap 0.235e-3
set receiver_cap   0.0089
set trunk_limit    0.2
set trunk_load     0.195
set trunk_segment  [expr {($trunk_limit - $receiver_cap) / $trunk_wire_cap}]

# Every register clock pin sits three buffers below its region's first-level
# buffer. A free register hangs on a mid buffer, and a gated register on its
# clock gate, which takes a mid's place. Mids, gates and the SRAM clock
# buffers hang on area buffers, area buffers on group buffers, and the four
# group buffers of a region on its first-level buffer. A gate whose
# registers are many or far apart drives leaf buffers and hangs on a group
# buffer. Each level is split until its estimated load fits the column
# below, which keeps every slew under 0.45 ns at ss. Leaves and mids drive
# register clock pins, so their loads keep those pins under 0.15 ns at tt.
# The area and group limits sit below what the slew needs. At 0.20 and
# 0.22 pF the timer saw up to 0.24 pF on them and 0.6 ns a stage at ss, and
# those stages held the latest registers of the tree.
#   level   cell          loads  load (pF)
set tree_levels {
  leaf    clkbuf_8        16     0.05
  mid     clkbuf_16       20     0.10
  area    clkbuf_16       8      0.12
  group   clkbuf_16       0      0.12
}

# A clock gate drives up to gate_fanout registers itself, and leaf buffers
# otherwise. The sdlclkp_4 output reaches 0.15 ns at tt near 0.045 pF, so
# its own load stays under 0.04 pF. Leaves spread over a wide bank loaded
# some gates to 0.15 pF and 1.0 ns at ss, so they move toward their gate
# until it sees gate_pull_cap, by at most leaf_reach um. A gate still over
# gate_leaf_cap (about 0.6 ns at ss) gets a driver. The gate's delay grows
# by 3.3 ns/pF at ss and a leaf's by 1.9 ns/pF, and the wire that the move
# takes off the gate is shared among its leaves, so the pull aims below the
# driver limit. That adds about 0.02 pF to a leaf and keeps its registers
# near 0.23 ns at ss.
set gate_fanout   12
set gate_cap      0.04
set gate_pull_cap 0.05
set gate_leaf_cap 0.07
set leaf_reach    100.0

# The first-level buffer drives the group buffers of the four quarters of
# its region, and of more parts where a quarter would load its group buffer
# with more than the limit. The group buffers then move toward it until its
# load is within tap_cap (pF) on the timer's estimate. There a clkbuf_16
# reaches about 0.34 ns of slew at ss at 0.22 pF and 0.48 ns at 0.31 pF,
# and run 08's extraction added about 10% to the estimated tree slews.
set group_parts 4
set tap_cap     0.22
set tap_parts   4

# The mux2_8 of a clock multiplexer is weaker than a clkbuf_16, and reached
# 0.45 ns of slew at ss at 0.171 pF (0.38 ns at 0.142 pF), so its loads are
# held to mux_cap.
set mux_cap     0.15

# Region seeds in um from the core's southwest corner. Loads go to the
# nearest seed, and each seed moves to the weighted centre of its loads.
set region_seeds {
  west      {  500  550 }
  hub       { 1325 1100 }
  nw_arm    {  800 1700 }
  equalizer { 2450  800 }
  axi       { 2300  250 }
}

# ----------------------------------------------------------------------------
# Outline and root
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_w  [expr {[um [$core xMax]] - $core_x0}]
set core_h  [expr {[um [$core yMax]] - $core_y0}]

lassign $clock_root root_x root_y
set root_x [expr {$core_x0 + $root_x}]
set root_y [expr {$core_y0 + $root_y}]
puts [format "trunk root: (%.1f, %.1f)" $root_x $root_y]

# ----------------------------------------------------------------------------
# Buffers and groups
# ----------------------------------------------------------------------------

set tree_insts {}

proc add_buffer {name master_name x y input_net} {
  global block tree_insts
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set width [um [$master getWidth]]
  $inst setLocation [dbu [expr {$x - $width / 2.0}]] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  lappend tree_insts $inst
  return $inst
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}

# Load of a group on its driver at its centre: the pins, and a Steiner
# estimate of the wire from the group's box, with the kit's clock wire.
set pin_cap_pf  0.003
set wire_cap_pf 0.000215

proc group_cap {xs ys} {
  global pin_cap_pf wire_cap_pf
  set count  [llength $xs]
  if {!$count} {
    return 0.0
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire   [expr {($width + $height) * (0.5 + 0.25 * sqrt($count))}]
  return [expr {$count * $pin_cap_pf + $wire * $wire_cap_pf}]
}

# A load is {iterm x y registers weight}, weight 1 if left out. Loads are
# split in two at the median of their longer side until each group weighs
# at most count and loads its driver with at most cap pF.
proc split_loads {loads count cap} {
  if {![llength $loads]} {
    return {}
  }
  set weight 0.0
  foreach load $loads {
    set weight [expr {$weight + ([llength $load] > 4 ? [lindex $load 4] : 1)}]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  if {[llength $loads] == 1 || ($weight <= $count && [group_cap $xs $ys] <= $cap)} {
    return [list $loads]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$half - 1}]] $count $cap] \
    [split_loads [lrange $sorted $half end] $count $cap]]
}

proc centre {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Moves each load's buffer toward the driver at (x, y) along the line to it,
# by one scale for all, until the estimated load is within cap, and returns
# the scale and the load before the move. No buffer moves more than reach
# um, since the wire it leaves behind loads its own output.
proc pull_toward {x y loads cap {reach 1e9}} {
  global pin_cap_pf
  set xs   [concat $x [lmap load $loads {lindex $load 1}]]
  set ys   [concat $y [lmap load $loads {lindex $load 2}]]
  set pins [expr {[llength $xs] * $pin_cap_pf}]
  set load [group_cap $xs $ys]
  set scale [expr {$load > $cap ? max(0.0, ($cap - $pins) / ($load - $pins)) : 1.0}]
  set far 0.0
  foreach load_x $xs load_y $ys {
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {$far > $reach} {
    set scale [expr {max($scale, 1.0 - $reach / $far)}]
  }
  foreach item $loads {
    lassign $item iterm load_x load_y
    set inst  [$iterm getInst]
    set width [um [[$inst getMaster] getWidth]]
    set load_x [expr {$x + $scale * ($load_x - $x)}]
    set load_y [expr {$y + $scale * ($load_y - $y)}]
    $inst setLocation [dbu [expr {$load_x - $width / 2.0}]] [dbu $load_y]
  }
  return [list $scale $load]
}

# Largest estimated load among the parts of a split, each driven from (x, y)
proc max_part_cap {x y parts} {
  set worst 0.0
  foreach part $parts {
    set xs [concat $x [lmap load $part {lindex $load 1}]]
    set ys [concat $y [lmap load $part {lindex $load 2}]]
    set worst [expr {max($worst, [group_cap $xs $ys])}]
  }
  return $worst
}

# Buffer inputs start on placeholder nets, which are removed once the input
# is joined to its driver.
proc join_load {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $iterm connect $net
}

# One buffer at the centre of each group drives the group. The buffers'
# inputs are the loads of the next level up.
proc buffer_groups {prefix level loads {parts 0}} {
  global tree_levels block
  foreach {name cell count cap} $tree_levels {
    if {$name eq $level} break
  }
  if {$parts > 0} {
    set count [expr {int(ceil(double([llength $loads]) / $parts))}]
  }
  set next {}
  set index 0
  foreach group [split_loads $loads $count $cap] {
    lassign [centre $group] x y
    set registers 0
    foreach load $group {
      incr registers [lindex $load 3]
    }
    set placeholder [odb::dbNet_create $block ${prefix}_${level}_${index}_in]
    set inst [add_buffer ${prefix}_${level}_$index sky130_fd_sc_hd__$cell $x $y $placeholder]
    set output_net [[$inst findITerm X] getNet]
    foreach load $group {
      join_load [lindex $load 0] $output_net
    }
    lappend next [list [$inst findITerm A] $x $y $registers]
    incr index
  }
  return $next
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

proc is_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc gate_registers {inst} {
  return [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
}

# The gate's own pin counts, since a gate placed away from its registers
# drives the wire to them as well.
proc gate_load {inst} {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [group_cap $xs $ys]
}

proc is_large_gate {inst} {
  global gate_fanout gate_cap
  return [expr {[gate_registers $inst] > $gate_fanout || [gate_load $inst] > $gate_cap}]
}

set flop_loads  {}
set gate_loads  {}
set large_gates {}
set macro_pins  {}
set mux_pins    {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [pin_location $iterm] x y
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [list $iterm $x $y 1]
  } elseif {[is_gate $inst]} {
    set registers [gate_registers $inst]
    if {[is_large_gate $inst]} {
      lappend large_gates [list $iterm $x $y $registers]
    } else {
      lappend gate_loads [list $iterm $x $y $registers]
    }
  } elseif {[string match *clk_mux* [$inst getName]]} {
    lappend mux_pins [list $iterm $x $y 1]
  } else {
    lappend flop_loads [list $iterm $x $y 1]
  }
}
puts [format "core_clk sinks: %d registers, %d gates, %d gates over %d registers, %d macro pins, %d clock mux inputs" \
  [llength $flop_loads] [llength $gate_loads] [llength $large_gates] $gate_fanout [llength $macro_pins] [llength $mux_pins]]

foreach load [concat $flop_loads $gate_loads $large_gates $macro_pins $mux_pins] {
  [lindex $load 0] disconnect
}

# Each clock multiplexer moves to the centre of its domain's clock pins, so
# that it drives its area buffers and gates within mux_cap. The wire from
# the axi_clk port then takes part of the delay that the balance cells ahead
# of the multiplexer add.
set moved_pins {}
foreach load $mux_pins {
  set mux_inst [[lindex $load 0] getInst]
  set xs {}
  set ys {}
  foreach iterm [[[$mux_inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {[::tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}]
  set centre_y [expr {[::tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]
  $mux_inst setLocation [dbu $centre_x] [dbu $centre_y]
  puts [format "%s moved to (%.1f, %.1f)" [$mux_inst getName] $centre_x $centre_y]
  lappend moved_pins [list [lindex $load 0] $centre_x $centre_y 1]
}
set mux_pins $moved_pins

# ----------------------------------------------------------------------------
# Registers, gates and macros
# ----------------------------------------------------------------------------

# Free registers of the port net
set area_loads [buffer_groups clk mid $flop_loads]

# Registers behind a large gate hang on leaf buffers below the gate, and
# gates behind it hang on it directly. Where the leaves still load the gate
# past gate_leaf_cap, a buffer beside the gate drives them.
proc buffer_gate {inst} {
  global gate_index gate_pull_cap gate_leaf_cap leaf_reach pin_cap_pf branch_cell driven_gates
  set gclk_net [[$inst findITerm GCLK] getNet]
  set loads  {}
  set nested {}
  foreach iterm [$gclk_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_gate [$iterm getInst]]} {
      lappend nested [$iterm getInst]
      continue
    }
    lassign [pin_location $iterm] x y
    lappend loads [list $iterm $x $y 1]
    $iterm disconnect
  }
  set index $gate_index
  incr gate_index

  set leaves [buffer_groups clk_gate$index leaf $loads]
  lassign [pin_location [$inst findITerm GCLK]] gate_x gate_y
  lassign [pull_toward $gate_x $gate_y $leaves $gate_pull_cap $leaf_reach] scale load
  set pins [expr {([llength $leaves] + 1) * $pin_cap_pf}]
  set leaf_net $gclk_net
  if {$pins + $scale * ($load - $pins) > $gate_leaf_cap} {
    set driver [add_buffer clk_gate${index}_driver $branch_cell $gate_x $gate_y $gclk_net]
    lappend driven_gates [$inst getName]
    set leaf_net [[$driver findITerm X] getNet]
  }
  foreach leaf $leaves {
    join_load [lindex $leaf 0] $leaf_net
  }

  foreach gate $nested {
    if {[is_large_gate $gate]} {
      buffer_gate $gate
    }
  }
}

set gate_index 0
set driven_gates {}
foreach gate $large_gates {
  buffer_gate [[lindex $gate 0] getInst]
}

# Each macro clock pin gets its own buffer beside it.
set index 0
foreach pin $macro_pins {
  lassign $pin iterm x y
  set placeholder [odb::dbNet_create $block clk_macro_${index}_in]
  set inst [add_buffer clk_macro_$index $leaf_cell $x $y $placeholder]
  $iterm connect [[$inst findITerm X] getNet]
  lappend area_loads [list [$inst findITerm A] $x $y 1]
  incr index
}

# Small gates drive their registers themselves.
set area_loads [concat $area_loads $gate_loads]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Large gates hang one level up, beside the area buffers.
set region_loads [concat $area_loads $large_gates]

set centres {}
foreach {region seed} $region_seeds {
  lassign $seed x y
  dict set centres $region [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]
}

for {set round 0} {$round < 8} {incr round} {
  set members [dict create]
  foreach load $region_loads {
    lassign $load iterm x y registers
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
    dict lappend members $best $load
  }
  dict for {region list} $members {
    set sum_x 0.0
    set sum_y 0.0
    set sum_w 0.0
    foreach load $list {
      lassign $load iterm x y registers
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set sum_w [expr {$sum_w + 1}]
    }
    dict set centres $region [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set trunk_nets [list $clock_net]

# Repeaters split a run from (x0, y0) to (x1, y1), vertical leg first, so
# that no driver sees more than one segment.
proc add_run {prefix x0 y0 x1 y1 input_net {min_pieces 1}} {
  global trunk_segment trunk_nets trunk_cell
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

  # A first-level buffer placed exactly one segment from the root came out
  # a rounding error over it and got a repeater of its own (clk_branch_axi_1,
  # 0.46 ns), so lengths within 0.01 um of a segment count as one.
  set pieces [expr {max($min_pieces, int(ceil(($length - 0.01) / $trunk_segment)))}]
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
    set net [[[add_buffer ${prefix}_$piece $trunk_cell $x $y $net] findITerm X] getNet]
    lappend trunk_nets $net
  }
  return $net
}

# clk_trunk_0 stands inside the core below the clk pin on the notch's south
# edge, and drives the run to the root drivers in one segment.
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set pin_x   [um $pin_x]
set drive_y [expr {[um $pin_y] - 15.0}]
set trunk_net [[[add_buffer clk_trunk_0 $trunk_cell $pin_x $drive_y $clock_net] findITerm X] getNet]
lappend trunk_nets $trunk_net
set trunk_net [add_run clk_trunk $pin_x $drive_y $root_x $root_y $trunk_net]

# The root's place comes from the settings. The distance from the pin
# through the root to the farthest region centre is logged for it and for
# the best point of a 25 um grid over the core's southern half, as a
# measure of distance only.
proc root_reach {x y} {
  global pin_x drive_y centres
  set far 0.0
  dict for {region centre} $centres {
    lassign $centre cx cy
    set far [expr {max($far, abs($cx - $x) + abs($cy - $y))}]
  }
  return [expr {abs($x - $pin_x) + abs($y - $drive_y) + $far}]
}
set best_reach 1e12
for {set x [expr {$core_x0 + 100.0}]} {$x < $core_x0 + $core_w - 100.0} {set x [expr {$x + 25.0}]} {
  for {set y [expr {$core_y0 + 100.0}]} {$y < $core_y0 + $core_h / 2.0} {set y [expr {$y + 25.0}]} {
    set reach [root_reach $x $y]
    if {$reach < $best_reach} {
      set best_reach $reach
      set best_point [list $x $y]
    }
  }
}
puts [format "trunk reach: %.0f um through the root, %.0f um through (%.1f, %.1f)" \
  [root_reach $root_x $root_y] $best_reach {*}$best_point]

# One driver at the root for each branch and one first-level buffer at the
# centre of each region. The area buffers below it follow the region's
# loads. The root drivers of the regions and of the two multiplexer
# branches stand in a row across the root's keep-out.
set root_drivers [expr {[dict size $members] + [llength $mux_pins]}]
set tap_reach [expr {($trunk_load - ($tap_parts + 1) * $receiver_cap) / $trunk_wire_cap - 12.0 * $tap_parts}]
puts [format "trunk plan: %.0f um a segment, %.0f um to a first-level buffer, %.3f fF a um, %.3f pF a driver" \
  $trunk_segment $tap_reach [expr {1e3 * $trunk_wire_cap}] $trunk_load]
set offset [expr {-6.0 * ($root_drivers - 1)}]
set tap_nets {}
set tap_twins {}
set region_twins [dict create]
set gate_tap_nets {}
set tap_inputs [dict create]
dict for {region list} $members {
  lassign [dict get $centres $region] tap_x tap_y
  set root [add_buffer clk_root_$region $trunk_cell [expr {$root_x + $offset}] $root_y $trunk_net]
  set branch_net [[$root findITerm X] getNet]
  lappend trunk_nets $branch_net
  set offset [expr {$offset + 12.0}]

  # A region farther than tap_reach gets its first-level buffer at that
  # distance, toward its centre, since a repeater there would add a stage
  # that every other region must then match. The branch net reaches the
  # first-level buffer, up to tap_parts twins 12 um apart and a gates
  # buffer, so tap_reach leaves their pins and spread within trunk_load.
  set rise   [expr {abs($tap_y - $root_y)}]
  set length [expr {$rise + abs($tap_x - $root_x)}]
  if {$length > $tap_reach} {
    if {$tap_reach <= $rise} {
      set tap_x $root_x
      set tap_y [expr {$root_y + ($tap_y > $root_y ? 1 : -1) * $tap_reach}]
    } else {
      set tap_x [expr {$root_x + ($tap_x > $root_x ? 1 : -1) * ($tap_reach - $rise)}]
    }
  }
  set branch_net [add_run clk_branch_$region $root_x $root_y $tap_x $tap_y $branch_net]
  dict set tap_inputs $region [list $tap_x $tap_y $branch_net]
  set tap [add_buffer clk_tap_$region $trunk_cell $tap_x $tap_y $branch_net]
  set tap_net [[$tap findITerm X] getNet]
  lappend tap_nets $tap_net

  # Area buffers for the region's mids, gates and macro buffers, then group
  # buffers for the area buffers and large gates. A large gate with a driver
  # of its own has its registers one level deeper than the rest, so it hangs
  # a level higher, on a first-level buffer of its own beside clk_tap_REGION.
  set below {}
  set beside {}
  set on_tap {}
  foreach load $list {
    if {[lsearch -exact $large_gates $load] < 0} {
      lappend below $load
    } elseif {[lsearch -exact $driven_gates [[[lindex $load 0] getInst] getName]] >= 0} {
      lappend on_tap $load
    } else {
      lappend beside $load
    }
  }
  if {[llength $on_tap]} {
    set gate_tap [add_buffer clk_tap_${region}_gates $trunk_cell [expr {$tap_x + 12.0}] $tap_y $branch_net]
    foreach load $on_tap {
      join_load [lindex $load 0] [[$gate_tap findITerm X] getNet]
    }
    lappend gate_tap_nets [[$gate_tap findITerm X] getNet]
  }
  # A first-level buffer that can drive the area buffers and large gates
  # within tap_cap drives them without a group level.
  set areas  [buffer_groups clk_$region area $below]
  set direct [concat $areas $beside]
  set xs [concat $tap_x [lmap load $direct {lindex $load 1}]]
  set ys [concat $tap_y [lmap load $direct {lindex $load 2}]]
  if {[group_cap $xs $ys] <= $tap_cap} {
    set groups $direct
    puts "region $region: no group level"
  } else {
    set groups [buffer_groups clk_$region group $direct $group_parts]
  }

  # Group buffers at their groups' centres loaded the first-level buffer of
  # a wide region to 0.5 pF and 0.77 ns of slew. They move toward it along
  # the line to their centres, so that the group nets take that wire. Where
  # they would have to move, they are split by place into two or four parts,
  # and a first-level buffer beside the first drives each further part, so
  # that all move less. With two halves the far groups of run 13's west, NW
  # arm and AXI regions still moved to 0.4 to 0.6 of their distance, which
  # left clk_axi_group_8 at 0.225 pF and held the latest registers.
  set xs [concat $tap_x [lmap group $groups {lindex $group 1}]]
  set ys [concat $tap_y [lmap group $groups {lindex $group 2}]]
  set halves [list $groups]
  set half_nets [list $tap_net]
  set parts 1
  while {$parts < $tap_parts && [llength $halves] < [llength $groups] && [max_part_cap $tap_x $tap_y $halves] > ($parts > 1 ? 1.25 : 1.0) * $tap_cap} {
    set parts  [expr {2 * $parts}]
    set halves [split_loads $groups [expr {int(ceil(double([llength $groups]) / $parts))}] 1e9]
  }
  for {set part 1} {$part < [llength $halves]} {incr part} {
    set name clk_tap_${region}_twin[expr {$part > 1 ? "_$part" : ""}]
    set twin [add_buffer $name $trunk_cell [expr {$tap_x - 12.0 * $part}] $tap_y $branch_net]
    lappend half_nets [[$twin findITerm X] getNet]
    lappend tap_nets [lindex $half_nets end]
    lappend tap_twins [$twin getName]
    dict lappend region_twins $region $twin
  }
  set scale {}
  set tap_load {}
  foreach half $halves net $half_nets {
    lassign [pull_toward $tap_x $tap_y $half $tap_cap] half_scale half_load
    lappend scale [format %.2f $half_scale]
    lappend tap_load [format %.3f $half_load]
    foreach group $half {
      join_load [lindex $group 0] $net
    }
  }
  set registers 0
  foreach load $list {
    incr registers [lindex $load 3]
  }
  puts [format "region %-10s %3d loads, %5d registers, %d area buffers, %d group buffers at {%s} of their distance ({%s} pF), %d gates on their own first-level buffer, first-level buffer at (%.1f, %.1f)" \
    $region [llength $list] $registers [llength $areas] [llength $groups] $scale $tap_load [llength $on_tap] $tap_x $tap_y]
}

# Each clock multiplexer's shift input gets a root driver and a branch of
# its own, split into equal segments, so that scan_clk reaches the
# multiplexer as early as a first-level buffer of the core tree. The branch
# starts at its driver, which stands beside the root in the row of root
# drivers, and its
# segments leave mux_pin_allowance for the pins' offsets in their cells and
# legalization: measured from the root, run 17's first segment to the
# sample-clock multiplexer came out at 814.4 um against 813.2.
set mux_pin_allowance 12.0
foreach load $mux_pins {
  lassign $load iterm x y
  set name [lindex [split [[$iterm getInst] getName] .] 0]
  set driver_x [expr {$root_x + $offset}]
  set root [add_buffer clk_root_$name $trunk_cell $driver_x $root_y $trunk_net]
  set branch_net [[$root findITerm X] getNet]
  lappend trunk_nets $branch_net
  set offset [expr {$offset + 12.0}]
  set length [expr {abs($x - $driver_x) + abs($y - $root_y)}]
  set pieces [expr {int(ceil(($length + $mux_pin_allowance) / $trunk_segment))}]
  $iterm connect [add_run clk_branch_$name $driver_x $root_y $x $y $branch_net $pieces]
  puts [format "%s shift input: branch of %.0f um from the root" $name [expr {abs($x - $root_x) + abs($y - $root_y)}]]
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
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr $trunk_ndr_name -net [$net getName]
}

# ----------------------------------------------------------------------------
# axi_clk and sample_clk trees
# ----------------------------------------------------------------------------

# Below each clock multiplexer, free registers hang on mids, and mids and
# small gates on area buffers, as in the core tree. Each domain holds about
# 200 registers, so the multiplexer, taken at its largest drive, drives the
# area buffers and large gates itself. scan_clk then reaches these registers
# through a root driver, one repeater, the multiplexer, an area buffer and a
# mid, as many stages as below a core region's first-level buffer.
set mux_cell sky130_fd_sc_hd__mux2_8
foreach {mux prefix} {u_axi_clk_mux.u_cell clk_axi_domain u_smp_clk_mux.u_cell clk_sample_domain} {
  set mux_net [[[$block findInst $mux] findITerm X] getNet]
  set loads {}
  set gates {}
  set large_loads {}
  set large_below {}
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    lassign [pin_location $iterm] x y
    set inst [$iterm getInst]
    if {[is_gate $inst] && [is_large_gate $inst]} {
      lappend large_loads [list $iterm $x $y 1]
      lappend large_below $inst
    } elseif {[is_gate $inst]} {
      lappend gates [list $iterm $x $y 1]
    } else {
      lappend loads [list $iterm $x $y 1]
    }
  }
  foreach inst $large_below {
    buffer_gate $inst
  }
  set mids [buffer_groups $prefix mid $loads]
  set mux_inst [$block findInst $mux]
  $mux_inst swapMaster [[ord::get_db] findMaster $mux_cell]
  lassign [$mux_inst getLocation] x y
  set root_net $mux_net

  # Large gates with a driver of their own hang on the multiplexer itself.
  # In the core tree such a gate hangs on a first-level buffer of its own,
  # level with the group buffers. Below a multiplexer there is no group
  # level, and a buffer beside the multiplexer put the gate's registers two
  # levels below the rest of the domain. Once A0 met A1, u_axi.u_w.g_group[0]
  # held the latest axi_clk registers there at 3.286 ns at ss, 0.47 ns of it
  # in that buffer.
  foreach load $large_loads {
    if {[lsearch -exact $driven_gates [[[lindex $load 0] getInst] getName]] >= 0} {
      join_load [lindex $load 0] $mux_net
      set large_loads [lsearch -all -inline -not -exact $large_loads $load]
    }
  }
  set areas [concat [buffer_groups $prefix area [concat $mids $gates]] $large_loads]
  pull_toward [um $x] [um $y] $areas $mux_cap
  foreach area $areas {
    join_load [lindex $area 0] $root_net
  }
  puts "[$mux_net getName]: [llength $loads] registers on mids, [llength $gates] small gates, [llength $large_loads] large gates"
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

puts "tree buffers: [llength $tree_insts]"
global_connect
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_mode func
free_test_pins
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Database names carry escaped brackets. Lists here hold plain names, which
# are escaped again to find the pin.
proc plain_name {name} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}

proc find_pin {name} {
  return [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
}

# First-level loads
# The group estimate counts 3 fF for each clkbuf_16 input, which takes
# 7.5 fF, and the legalizer spreads the pulled group buffers, so one move
# left clk_tap_hub at 0.37 pF in run 08. Each first-level buffer and
# multiplexer root is checked again on the timer's estimate, and its loads
# move toward it until it fits.
proc net_load {net} {
  set corner [sta::cmd_scene]
  return [expr {[$net pin_capacitance $corner max] + [$net wire_capacitance $corner max]}]
}

proc fit_first_level {} {
  global block tap_cap mux_cap
  set corner [sta::cmd_scene]
  for {set round 0} {$round < 4} {incr round} {
    set moved {}
    foreach inst [$block getInsts] {
      if {![regexp {^clk_tap_[a-z_]+(_[0-9])?$|_clk_mux\.u_cell$} [$inst getName]]} continue

      # Loads of a gates buffer are clock gates, which stay beside the
      # logic they gate.
      if {[string match *_gates [$inst getName]]} continue
      set net     [[$inst findITerm X] getNet]
      set sta_net [get_nets [$net getName]]
      set pins    [expr {1e12 * [$sta_net pin_capacitance $corner max]}]
      set load    [expr {1e12 * [net_load $sta_net]}]
      set cap     [expr {[string match *_clk_mux.u_cell [$inst getName]] ? $mux_cap : $tap_cap}]

      # The legalizer gives back a few fF on each round, so a load within
      # 2% of its limit passes.
      if {$load <= 1.02 * $cap} continue
      set scale [expr {max(0.2, ($cap - $pins) / ($load - $pins))}]
      lassign [pin_location [$inst findITerm X]] x y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load_inst [$iterm getInst]
        lassign [pin_location $iterm] load_x load_y
        lassign [$load_inst getLocation] inst_x inst_y
        $load_inst setLocation \
          [expr {$inst_x + [dbu [expr {($scale - 1.0) * ($load_x - $x)}]]}] \
          [expr {$inst_y + [dbu [expr {($scale - 1.0) * ($load_y - $y)}]]}]
      }
      lappend moved [format "%s %.3f pF" [$inst getName] $load]
    }
    puts "first-level check $round: [expr {[llength $moved] ? [join $moved {, }] : {all within their limits}}]"
    if {![llength $moved]} break
    detailed_placement
    estimate_parasitics -placement
  }
}

estimate_parasitics -placement
fit_first_level
foreach net $gate_tap_nets {
  puts [format "gates buffer %s: %d gates, %.3f pF" [$net getName] [expr {[llength [$net getITerms]] - 1}] [expr {1e12 * [net_load [get_nets [$net getName]]]}]]
}

# Load estimates miss where a group's pins sit far apart. A tree buffer whose
# loads see more than clone_slew at ss gets a twin beside the far half of its
# loads, so that each drives half. The balance buffers added later load some
# of them again, so the check is made once more after them.
set clone_slew 0.40
set twins 0
proc twin_over_slew {suffix} {
  global tree_insts clone_slew twins
  foreach inst $tree_insts {
    set name [$inst getName]
    if {![regexp {_(group|area|mid|leaf)_\d+(_twin2?)*$|^clk_macro_} $name]} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [pin_location $iterm] x y
      lappend loads [list $iterm $x $y 1]
      set pin [find_pin [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $clone_slew || [llength $loads] < 2} continue
    set halves [split_loads $loads [expr {int(ceil([llength $loads] / 2.0))}] 1e9]
    lassign [centre [lindex $halves end]] x y

    # A twin on a first-level net stands beside its original. At the far half
    # it added 0.23 pF to clk_tap_axi, and pulling every group back to fit
    # left their own nets over the slew limit.
    set input_net [[$inst findITerm A] getNet]
    set input_driver [[$input_net getFirstOutput] getInst]
    if {[regexp {^clk_tap_[a-z_]+(_[0-9])?$|_clk_mux\.u_cell$} [$input_driver getName]]} {
      lassign [pin_location [$inst findITerm A]] x y
    }
    set twin [add_buffer $name$suffix [[$inst getMaster] getName] $x $y $input_net]
    foreach load [lindex $halves end] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect [[$twin findITerm X] getNet]
    }
    incr twins
  }
}
twin_over_slew _twin
puts "tree buffers with a twin: $twins"

# A clock gate's leaves can still load it past its estimate where they lie
# far apart, and run 12's first tree left an axi_clk gate at 0.89 ns of
# slew. Such a gate gets a driver beside it, as buffer_gate gives a gate
# whose estimate is over.
set gate_drivers 0
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set net [[$inst findITerm GCLK] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [find_pin [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $clone_slew} continue
  lassign [pin_location [$inst findITerm GCLK]] x y
  set driver [add_buffer clk_gate_driver_$gate_drivers $branch_cell $x $y $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $driver} continue
    $iterm disconnect
    $iterm connect [[$driver findITerm X] getNet]
  }
  incr gate_drivers
}
puts "clock gates given a driver: $gate_drivers"
detailed_placement
estimate_parasitics -placement
fit_first_level

# A group or area buffer with one far load has no half to give a twin, and
# the pull toward the first level leaves most of the run on its own net
# (clk_nw_arm_group_1 drove 0.297 pF to the SRAM clock buffers in the NW
# corner, 0.454 ns of slew). Such a buffer moves toward its load until its
# own net and its input net carry about the same load. The wire's resistance
# adds little, so the split moves only capacitance from one driver to the
# other.
proc share_single_runs {} {
  global tree_insts clone_slew wire_cap_pf
  set moved {}
  foreach inst $tree_insts {
    if {![regexp {_(group|area)_\d+(_twin2?)*$} [$inst getName]]} continue
    set net   [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load_pin [find_pin [plain_name "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"]]
    if {[get_property $load_pin slew_max] <= $clone_slew} continue
    set own   [net_load [get_nets [$net getName]]]
    set input [net_load [get_nets [[[$inst findITerm A] getNet] getName]]]
    if {$own <= $input} continue
    lassign [pin_location [$inst findITerm A]] x y
    lassign [pin_location [lindex $loads 0]] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance <= 0.0} continue
    set step [expr {min(0.9 * $distance, 1e12 * ($own - $input) / 2.0 / $wire_cap_pf)}]
    set fraction [expr {$step / $distance}]
    lassign [$inst getLocation] inst_x inst_y
    $inst setLocation \
      [expr {$inst_x + [dbu [expr {$fraction * ($load_x - $x)}]]}] \
      [expr {$inst_y + [dbu [expr {$fraction * ($load_y - $y)}]]}]
    lappend moved [format "%s %.0f um (%.3f pF, input %.3f pF)" [$inst getName] $step [expr {1e12 * $own}] [expr {1e12 * $input}]]
  }
  puts "single runs shared: [expr {[llength $moved] ? [join $moved {, }] : {none}}]"
  if {[llength $moved]} {
    detailed_placement
    estimate_parasitics -placement
  }
}
share_single_runs


# ----------------------------------------------------------------------------
# Region balance
# ----------------------------------------------------------------------------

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
      foreach output {X GCLK} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && ![[$inst getMaster] isBlock] && ![string match *clk_mux* [$inst getName]]} {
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

# Regions with short branches arrive early. Buffers at the root, between a
# region's root driver and its branch, bring each region's mean register
# arrival to within one step of the slowest region's, unless the region's
# latest register would then pass the latest of the tree. At the driver end
# the balance buffer takes the branch's wire off the root driver, which run
# 11 loaded to 0.212 pF with the buffer at the branch's far end.
set region_sinks [dict create]
foreach region [dict keys $members] {
  dict set region_sinks $region [tree_sinks [[[$block findInst clk_tap_$region] findITerm X] getNet]]
  if {[dict exists $region_twins $region]} {
    foreach twin [dict get $region_twins $region] {
      dict lappend region_sinks $region {*}[tree_sinks [[$twin findITerm X] getNet]]
    }
  }
}
set balance_cell  sky130_fd_sc_hd__clkbuf_8
set balance_step  0.15
set balance_delay 0.40
set slowest ""
for {set round 0} {$round < 8} {incr round} {
  set means [dict create]
  set lates [dict create]
  dict for {region pins} $region_sinks {
    set values [lmap pin $pins {get_property [find_pin $pin] arrival_max_rise}]
    dict set means $region [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    dict set lates $region [tcl::mathfunc::max {*}$values]
  }
  set latest [tcl::mathfunc::max {*}[dict values $lates]]
  if {$slowest eq ""} {
    set slowest [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "region balance $round: [join [lmap {region mean} $means {format "%s %.3f" $region $mean}] {, }]"
  set moved 0
  dict for {region mean} $means {
    if {$slowest - $mean < $balance_step || [dict get $lates $region] + $balance_delay > $latest} continue
    set tap    [$block findInst clk_tap_$region]
    set driver [$block findInst clk_root_$region]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $trunk_cell -net [[[$tap findITerm A] getNet] getName] \
      -location [list [um $x] [expr {[um $y] + 2.72 * ($round + 1)}]] -buffer_name clk_balance_${region}_$round
    set tap_input [[$tap findITerm A] getNet]
    $tap_input setSigType CLOCK
    assign_ndr -ndr $trunk_ndr_name -net [$tap_input getName]
    lappend trunk_nets $tap_input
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

# The axi_clk port lies about 840 um of Manhattan distance from its
# multiplexer, beside which the delay cells go, and in run 14 that run
# reached the first delay cell with 0.501 ns of slew at ss. A clkbuf_16
# beside the port drives it, and the delay cells go on its output.
set axi_box [[$block findBTerm axi_clk] getBBox]
insert_buffer -buffer_cell $branch_cell -net [$axi_port_net getName] \
  -location [list [um [expr {([$axi_box xMin] + [$axi_box xMax]) / 2}]] [expr {$core_y0 + 10.0}]] \
  -buffer_name clk_axi_port

# The port keeps a net of its own name, so the delay cells go on the net
# that now reaches the multiplexer's functional input.
set axi_port_net [[[$block findInst u_axi_clk_mux.u_cell] findITerm A0] getNet]
$axi_port_net setSigType CLOCK
lassign [[$block findInst u_axi_clk_mux.u_cell] getLocation] axi_x axi_y
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_2}

# The clkbuf_2 adds about 0.2 ns, so it goes in from half of that.
set fine_step   0.10

# The delay cell adds about 0.95 ns at ss. It goes in only where the gap is
# larger, since below that it leaves axi_clk later than core_clk.
set coarse_gap  0.90

# In shift and capture scan_clk reaches the axi_clk registers through the
# multiplexer's A1 input, which the trunk feeds. The delay cells therefore
# also go in until the functional input A0 is within fine_step of A1, so
# that the lifts set below in func hold for scan_clk as well. With the core
# gap alone, A0 stayed 0.19 ns ahead of A1 and scan_clk reached 3.356 ns in
# the axi_clk domain against 3.093 ns in func.
for {set step 0} {$step < 16} {incr step} {
  set gap [expr {[mean_arrival $core_side] - [mean_arrival $axi_side]}]
  lassign [lmap pin {A0 A1} {get_property [find_pin u_axi_clk_mux.u_cell/$pin] arrival_max_rise}] functional_input shift_input
  set shift_gap [expr {$shift_input - $functional_input}]
  puts [format "axi_clk balance: core_clk %.3f ns, axi_clk %.3f ns, gap %.3f ns, A1 after A0 %.3f ns" \
    [mean_arrival $core_side] [mean_arrival $axi_side] $gap $shift_gap]
  set gap [expr {max($gap, $shift_gap)}]
  if {$gap < $fine_step} break
  set cell [expr {$gap > $coarse_gap ? [lindex $delay_cells 0] : [lindex $delay_cells 1]}]
  insert_buffer -buffer_cell $cell -net [$axi_port_net getName] \
    -location [list [expr {[um $axi_x] - 6.0 * ($step + 1)}] [um $axi_y]] \
    -buffer_name clk_axi_delay_$step
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Group balance
# ----------------------------------------------------------------------------

# Group buffers at different distances from their first-level buffer differ
# by up to 0.3 ns within a region, and the axi_clk groups differ in the same
# way once the delay cells are in. A group still one step earlier than the
# slowest region gets a buffer of its own ahead of it, unless its latest
# register would then pass the latest of the tree.
set group_drivers [lmap region [dict keys $members] {string cat clk_tap_ $region}]
lappend group_drivers u_axi_clk_mux.u_cell {*}$tap_twins
set group_sinks [dict create]
foreach driver $group_drivers {
  foreach iterm [[[[$block findInst $driver] findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]]
    dict set group_sinks [$inst getName] [tree_sinks [$output getNet]]
  }
}
for {set round 0} {$round < 2} {incr round} {
  set arrivals [dict create]
  dict for {name pins} $group_sinks {
    dict set arrivals $name [lmap pin $pins {get_property [find_pin $pin] arrival_max_rise}]
  }
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $arrivals]]]
  set added 0
  dict for {name values} $arrivals {
    set mean [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    set late [tcl::mathfunc::max {*}$values]
    if {$slowest - $mean < $balance_step || $late + $balance_delay > $latest} continue
    set group [$block findInst $name]
    set input [$group findITerm [expr {[is_gate $group] ? "CLK" : "A"}]]
    lassign [$group getLocation] x y
    set buffer [add_buffer clk_balance_${name}_$round $balance_cell [expr {[um $x] - 10.0}] [um $y] [$input getNet]]
    $input disconnect
    $input connect [[$buffer findITerm X] getNet]
    incr added
  }
  puts [format "group balance %d: %d buffers, latest register %.3f ns" $round $added $latest]
  if {!$added} break
  estimate_parasitics -placement
}

# A branch whose earliest register still arrives more than skew_window
# before the latest register of the tree gets a buffer ahead of it, under
# the same condition. Where its own latest register stands in the way, its
# branches one level down are looked at instead.
proc lift_branches {net} {
  global latest skew_window balance_delay balance_cell lifted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set output [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set values [lmap pin [tree_sinks [$output getNet]] {get_property [find_pin $pin] arrival_max_rise}]
    if {![llength $values] || [tcl::mathfunc::min {*}$values] > $latest - $skew_window} continue
    if {[tcl::mathfunc::max {*}$values] + $balance_delay > $latest} {
      lift_branches [$output getNet]
      continue
    }
    lassign [pin_location $iterm] x y
    set buffer [add_buffer clk_lift_$lifted $balance_cell [expr {$x - 6.0}] $y [$iterm getNet]]
    $iterm disconnect
    $iterm connect [[$buffer findITerm X] getNet]
    incr lifted
  }
}

# A buffer ahead of a lightly loaded branch adds only 0.25 ns, so more
# rounds follow the first. The window sits 0.1 ns inside the 0.5 ns of skew
# that the stage builds to, because a branch whose own spread blocks its
# lift stays where it is (at 0.45 ns the earliest axi_clk register ended
# 0.488 ns before the latest register).
set skew_window 0.40
set lifted 0
for {set round 0} {$round < 3} {incr round} {
  foreach name [dict keys $group_sinks] {
    set inst [$block findInst $name]
    lift_branches [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]] getNet]
  }
  foreach net $gate_tap_nets {
    lift_branches $net
  }
  puts [format "branches lifted after round %d: %d, latest register %.3f ns" $round $lifted $latest]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
twin_over_slew _twin2
puts "tree buffers with a twin after the balance: $twins"

# ----------------------------------------------------------------------------
# Trunk diodes
# ----------------------------------------------------------------------------

# A trunk segment of 800 um on met5 at twice the width is far over the
# antenna ratio at the buffer input that it reaches. Each trunk receiver
# gets a diode beside it now, so that the antenna repair after routing,
# which leaves the trunks aside, has nothing to do on them.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set receiver [$iterm getInst]
    if {[$receiver getMaster] eq $diode_master} continue
    lassign [$receiver getLocation] x y
    set diode [odb::dbInst_create $block $diode_master clk_diode_$diodes]
    $diode setLocation [expr {$x - [$diode_master getWidth]}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr diodes
  }
}
puts "trunk receiver diodes: $diodes"

# The plan allows 0.2 pF on each trunk driver. Each trunk net's load is
# planned at trunk_wire_cap per um of its pins' half perimeter and
# receiver_cap for each receiver with its diode (section Tree settings);
# a net over the plan's limit stops the stage, since the route would only
# carry it to sign-off.
set over {}
set channel [open [file join $report_dir 6_cts_trunk.txt] w]
puts $channel [format "%-28s %9s %9s %9s" net hpwl_um receivers plan_pF]
foreach net $trunk_nets {
  set xs {}
  set ys {}
  set receivers 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs [um $x]
    lappend ys [um $y]
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $diode_master} {
      incr receivers
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set plan [expr {$hpwl * $trunk_wire_cap + $receivers * $receiver_cap}]
  puts $channel [format "%-28s %9.1f %9d %9.3f" [$net getName] $hpwl $receivers $plan]
  if {$plan > $trunk_limit} {
    lappend over [format "%s %.3f pF" [$net getName] $plan]
  }
}
close $channel
if {[llength $over]} {
  error "trunk nets planned over $trunk_limit pF: [join $over {, }]"
}

detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set hold_margin 0.05

estimate_parasitics -placement
report_stage 6_cts_tree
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
