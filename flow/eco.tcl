# ============================================================================
# eco.tcl : in-place resizing and local route on the routed database
# ============================================================================

source flow/common.tcl

# The ECO stage takes the route hold stage's database, the last one that
# routes, and ends the flow's repairs: every driver whose net is over the
# slew target at a flow corner, or over its capacitance limit, on that
# database's extraction with the kit's rule sets, takes the smallest
# stronger cell of its family that fits its row, and its nets are routed
# again step by step. Run 15's repair round lengthened three nets in the
# hub (_035053_, reg_status[49], net21420: 0.024 to 0.194 pF), and sign-off
# read 14 slew pins up to 2.599 ns and one capacitance pin there, which no
# stage after that round looked at. A database with nothing to resize, or
# whose ECO route does not end clean, goes on as it came.
set input_stage 8_hold
read_stage_db $input_stage
set_dont_use $dont_use_cells

set trunk_layers met4-met5
set tree_layers  met3-met4
set_routing_layers -signal $signal_layers -clock $tree_layers

source flow/step_notes.tcl
notes_begin 8_eco_steps.txt w

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# met5 corridors
# ----------------------------------------------------------------------------

source flow/met5_keepout.tcl
source flow/eco_route.tcl
source flow/trunk_rules.tcl
source flow/guides.tcl
set guide_file [file join $build_dir 8_hold_capture.guide]
eco_read_guides $guide_file [file join $build_dir 8_eco_input.guide]
# A signal net with a met5 wire is routed again below met5: its wire is
# left out of the corridors, and the net joins the nets to route.
set met5_strays [met5_stray_nets]
set stray_boxes [concat {*}[lmap net $met5_strays {met5_wire_boxes $net}]]
set met5_boxes [lmap box [eco_met5_boxes $guide_file] {
  if {$box in $stray_boxes} continue
  set box
}]
note "signal nets on met5: [llength $met5_strays] ([join [lmap net $met5_strays {$net getName}] {, }])"

# ----------------------------------------------------------------------------
# Slew and capacitance on the extracted wires
# ----------------------------------------------------------------------------

# The input is extracted in sessions of its own, one a corner, since the
# router cannot read wires that OpenRCX has reordered (DRT-1010, run 09).
source flow/net_names.tcl
puts "nets renamed: [rename_instance_nets]"
set ::clock_tree_built 1
read_mode func
free_test_pins
source flow/extract.tcl
extract_stage $input_stage $flow_corners
read_stage_spefs $input_stage $flow_corners
report_stage 8_eco_input

# Worst setup slack at ss and worst hold slack over the flow corners, ns
proc eco_slacks {} {
  global flow_corners
  set setup [expr {1e9 * [sta::worst_slack_scene [sta::find_scene ss_100C_1v60] max]}]
  set hold [tcl::mathfunc::min {*}[lmap corner $flow_corners {
    expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}
  }]]
  return [list $setup $hold]
}
lassign [eco_slacks] input_setup input_hold

# Drivers are chosen below the limit by a margin. On run 11's final
# database the sign-off extraction read up to 11% more slew than the flow's
# extraction on the same net (_100584_/Y: 0.940 against 0.848 ns at ss).
set slew_margin 0.10
set slew_target [expr {$data_max_transition * (1.0 - $slew_margin)}]
set slow_corner ss_100C_1v60

proc slew_pins {limit file} {
  global data_max_transition slow_corner
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -corner $slow_corner > $file
  set_max_transition $data_max_transition [current_design]
  set channel [open $file]
  set pins {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin slew]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# Report lines name pins without the escapes that the database keeps.
proc sta_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    error "pin of the slew report not found: $name"
  }
  return $pin
}

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Drivers over their capacitance limit, named as the report names them
proc cap_pins {file} {
  global slow_corner
  report_check_types -max_capacitance -violators -corner $slow_corner > $file
  set channel [open $file]
  set pins {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin cap]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

set input_pins [slew_pins $data_max_transition [file join $report_dir 8_eco_slew_input.rpt]]
set input_caps [cap_pins [file join $report_dir 8_eco_cap_input.rpt]]
note "input: [llength $input_pins] pins over $data_max_transition ns and [llength $input_caps] drivers over their capacitance limit at ss"

# The stage's output when it changes nothing, or when its route does not
# end clean: the input database as it came.
proc keep_input {reason} {
  global build_dir input_stage
  note "$reason: the stage writes $input_stage as it came"
  file copy -force [file join $build_dir $input_stage.odb] [file join $build_dir 8_eco.odb]
  file mtime [file join $build_dir 8_eco.odb] [clock seconds]
  exit
}

# ----------------------------------------------------------------------------
# Resizing in place
# ----------------------------------------------------------------------------

# A driver takes the smallest stronger cell of its family that brings its
# net under the target. The cell keeps its origin where the row is free to
# its right, or its right edge where the row is free to its left, so that no
# other cell moves. Registers and cells on a clock or trunk net are left as
# they are, since their clock pin would send the tree's leaf net to the
# router.
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_spans [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set blockage_boxes [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# Free length on each side of a cell in its row, in database units
proc row_room {inst} {
  global spans row_spans
  set box [$inst getBBox]
  set left  [$box xMin]
  set right [$box xMax]
  set row_left  $left
  set row_right $right
  foreach span $row_spans {
    lassign $span x0 y0 x1 y1
    if {$y0 == [$box yMin] && $x0 <= $left && $x1 >= $right} {
      set row_left  $x0
      set row_right $x1
    }
  }
  foreach span [dict get $spans [$box yMin]] {
    lassign $span x0 x1 other
    if {$other eq $inst} continue
    if {$x0 >= $right} {
      set row_right [expr {min($row_right, $x0)}]
    } elseif {$x1 <= $left} {
      set row_left [expr {max($row_left, $x1)}]
    }
  }
  return [list [expr {$left - $row_left}] [expr {$row_right - $right}]]
}

proc blocked {x0 y0 x1 y1} {
  global blockage_boxes
  foreach box $blockage_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

proc stronger_masters {master} {
  global dont_use_cells
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
    return {}
  }
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> size] || $size <= $drive} continue
      set excluded 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        lappend found [list $size $candidate]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc resizable {inst} {
  if {[[$inst getMaster] isSequential] || [$inst isFixed] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Moves the cell's origin by shift and records its new span in its row.
proc place_span {inst shift} {
  global spans
  set box [$inst getBBox]
  set y [$box yMin]
  if {$shift != 0} {
    lassign [$inst getLocation] x0 y0
    $inst setLocation [expr {$x0 + $shift}] $y0
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
  }
  set row [lmap span [dict get $spans $y] {
    if {[lindex $span 2] eq $inst} {
      list [$box xMin] [$box xMax] $inst
    } else {
      set span
    }
  }]
  dict set spans $y $row
}

set resized      [dict create]
set resized_nets [dict create]
set skipped      [dict create]

proc resize_driver {inst sta_inst net} {
  global resized resized_nets skipped slew_target
  set original [$inst getMaster]
  set before   [net_slew $net]
  lassign [row_room $inst] room_left room_right
  set box [$inst getBBox]
  set chosen ""
  set chosen_shift 0
  foreach master [stronger_masters $original] {
    set extra [expr {[$master getWidth] - [$original getWidth]}]
    if {$extra <= $room_right && ![blocked [$box xMax] [$box yMin] [expr {[$box xMax] + $extra}] [$box yMax]]} {
      set shift 0
    } elseif {$extra <= $room_left && ![blocked [expr {[$box xMin] - $extra}] [$box yMin] [$box xMin] [$box yMax]]} {
      set shift [expr {-$extra}]
    } else {
      continue
    }
    if {![replace_cell $sta_inst [$master getName]]} continue
    set chosen $master
    set chosen_shift $shift
    if {[net_slew $net] <= $slew_target} break
  }
  if {$chosen eq ""} {
    dict set skipped [$inst getName] "no stronger cell fits its row ([$original getName], [format %.3f $before] ns)"
    return
  }
  place_span $inst $chosen_shift
  set after [net_slew $net]
  dict set resized [$inst getName] [list [$original getName] [$chosen getName] $chosen_shift $before $after]
  dict set resized_nets [$inst getName] $net
}

# A second pass takes the drivers whose loads grew with the first.
for {set pass 1} {$pass <= 2} {incr pass} {
  set pins [concat [slew_pins $slew_target [file join $report_dir 8_eco_slew_target_$pass.rpt]] \
             [cap_pins [file join $report_dir 8_eco_cap_$pass.rpt]]]
  set drivers [dict create]
  foreach pin $pins {
    set net [get_nets -of_objects [sta_pin $pin]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set sta_inst [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $sta_inst]
      dict set drivers [$inst getName] [list $inst $sta_inst $net]
    }
  }
  dict for {name entry} $drivers {
    lassign $entry inst sta_inst net
    if {[dict exists $resized $name] || [dict exists $skipped $name]} continue
    if {![resizable $inst]} {
      dict set skipped $name "register or clock cell ([[$inst getMaster] getName], [format %.3f [net_slew $net]] ns)"
      continue
    }
    resize_driver $inst $sta_inst $net
  }
  note "resize pass $pass: [llength $pins] pins over $slew_target ns, [dict size $drivers] drivers"
}

set resize_report [open [file join $report_dir 8_eco_resized.txt] w]
puts $resize_report [format "%-48s %-28s %-28s %7s %8s %8s" Instance Before After Shift "Slew in" "Slew out"]
dict for {name entry} $resized {
  lassign $entry from to shift before after
  puts $resize_report [format "%-48s %-28s %-28s %7.2f %8.3f %8.3f" $name $from $to [expr {$shift / 1000.0}] $before $after]
}
dict for {name reason} $skipped {
  puts $resize_report [format "%-48s left: %s" $name $reason]
}
close $resize_report
check_placement -verbose
note "resized: [dict size $resized], left: [dict size $skipped]"

# ----------------------------------------------------------------------------
# Buffers where resizing is not enough
# ----------------------------------------------------------------------------

# A net that stays over the slew limit or its driver's capacitance limit
# after the resizing, whose driver is a register, the strongest cell of its
# family or has no room in its row, gets a buffer beside its driver that
# takes over every load, so that the driver sees only the short net to the
# buffer. On run 15's 8_hold the resizing left _098908_ (nand4_4) at
# 1.414 ns and u_seq.u_freq.g_group[1].bits[21]_reg/Q at 1.503 ns. Clock and
# trunk nets are left as they are. The buffered net keeps its name and its
# guide, with the buffer's gcells added on li1 to met3, and the driver's new
# net gets a guide over the gcells of the driver and the buffer.
set buffer_cell sky130_fd_sc_hd__buf_8
set buffer_layers {li1 met1 met2 met3}

proc gcell_span {lo hi grid} {
  set from [lindex $grid 0]
  set to   [lindex $grid end]
  foreach edge $grid {
    if {$edge <= $lo} { set from $edge }
  }
  foreach edge [lreverse $grid] {
    if {$edge > $hi} { set to $edge }
  }
  return [list $from $to]
}

proc gcell_boxes {x0 y0 x1 y1} {
  global block buffer_layers
  set grid [$block getGCellGrid]
  lassign [gcell_span $x0 $x1 [$grid getGridX]] gx0 gx1
  lassign [gcell_span $y0 $y1 [$grid getGridY]] gy0 gy1
  return [lmap layer $buffer_layers {list $gx0 $gy0 $gx1 $gy1 $layer}]
}

set left_nets [dict create]
foreach pin [concat [slew_pins $data_max_transition [file join $report_dir 8_eco_slew_left.rpt]] \
                    [cap_pins [file join $report_dir 8_eco_cap_left.rpt]]] {
  set net [sta::sta_to_db_net [get_nets -of_objects [sta_pin $pin]]]
  dict set left_nets [$net getName] $net
}
eco_snapshot
set buffered [dict create]
set buffer_guides [dict create]
set buffer_index 0
set buffer_master [[ord::get_db] findMaster $buffer_cell]
dict for {name net} $left_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    dict set skipped $name "net left over the limit: no cell driver, or a clock or trunk net"
    continue
  }
  set inst [$driver getInst]
  set box  [$inst getBBox]
  set buffer_name eco_buffer_$buffer_index
  incr buffer_index
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  set input [odb::dbNet_create $block ${buffer_name}_in]
  $driver disconnect
  $driver connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  dict set buffered $name [list [$inst getName] $buffer_name]
}
# The trunks' cells are held as in the repair stage's legalization
# (flow/trunk_rules.tcl): on run 15's database a legalization without that
# moved a cell of the trunk net clk.
if {[dict size $buffered]} {
  trunk_rules_off
  note "trunk nets kept out of the legalization: [trunks_aside]"
  eco_legalize
  trunks_back
  trunk_rules_on
}
dict for {name entry} $buffered {
  lassign $entry driver_name buffer_name
  set a [[$block findInst $driver_name] getBBox]
  set b [[$block findInst $buffer_name] getBBox]
  set x0 [expr {min([$a xMin], [$b xMin])}]
  set y0 [expr {min([$a yMin], [$b yMin])}]
  set x1 [expr {max([$a xMax], [$b xMax])}]
  set y1 [expr {max([$a yMax], [$b yMax])}]
  set boxes [gcell_boxes $x0 $y0 $x1 $y1]
  dict set buffer_guides ${buffer_name}_in $boxes
  dict set buffer_guides $name $boxes
  note [format "buffer %s on %s after %s, %.1f um from it" $buffer_name $name $driver_name \
    [expr {(abs([$b xMin] - [$a xMax]) + abs([$b yMin] - [$a yMin])) / double([$block getDbUnitsPerMicron])}]]
}
# The nets that the buffers and their legalization changed, against the
# snapshot, which eco_route.tcl keeps in the global eco_nets until the list
# of nets to route again takes that name below.
set buffer_changed [dict keys [eco_changed_nets]]
note "buffered nets: [dict size $buffered], [llength $buffer_changed] nets changed"

# The guides of the buffered nets: their former entries with the new boxes,
# and an entry for each driver's new net.
if {[dict size $buffer_guides]} {
  set source [open [file join $build_dir 8_eco_input.guide]]
  set target [open [file join $build_dir 8_eco_buffer.guide] w]
  set patch ""
  while {[gets $source line] >= 0} {
    set trimmed [string trim $line]
    puts $target $line
    if {$trimmed eq "(" && $patch ne ""} {
      foreach box [dict get $buffer_guides $patch] {
        puts $target [join $box " "]
      }
      dict unset buffer_guides $patch
      set patch ""
    } elseif {[llength [split $trimmed]] == 1 && $trimmed ni {( )} && [dict exists $buffer_guides $trimmed]} {
      set patch $trimmed
    }
  }
  dict for {name boxes} $buffer_guides {
    if {![string match *_in $name]} {
      error "buffered net without an entry in the guides: $name"
    }
    puts $target $name
    puts $target "("
    foreach box $boxes {
      puts $target [join $box " "]
    }
    puts $target ")"
  }
  close $source
  close $target
  read_guides [file join $build_dir 8_eco_buffer.guide]
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set eco_nets [dict create]
dict for {name entry} $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set eco_nets [$net getName] $net
  }
}
foreach name $buffer_changed {
  dict set eco_nets $name [$block findNet $name]
}
foreach net $met5_strays {
  dict set eco_nets [$net getName] $net
}
dict for {name entry} $eco_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $entry ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] && ![dict exists $resized $name]} {
    note "moved by the legalization: $name from $entry to [$inst getLocation]"
  }
}
set eco_pins 0
dict for {name net} $eco_nets {
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "a trunk net is on a resized cell: $name"
  }
  incr eco_pins [llength [$net getITerms]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets to route again: [dict size $eco_nets] with $eco_pins pins"


# ----------------------------------------------------------------------------
# Route of the changed nets and antenna rounds
# ----------------------------------------------------------------------------

# A route that stops, or ends with a router violation, leaves the input
# database to the next stage.
proc eco_route_clean {file label} {
  global met5_boxes trunk_layers
  if {[catch {require_guides $label} message]} {
    keep_input $message
  }
  if {[catch {eco_route $file $met5_boxes $trunk_layers $label} count]} {
    keep_input "$label stopped: $count"
  }
  if {$count != 0} {
    keep_input "$label ended with $count violations"
  }
}
if {[dict size $eco_nets]} {
  eco_route_clean [file join $report_dir 8_eco_drc.rpt] "ECO route"
}

# Rerouted nets can break the antenna rule again, as in the repair stage's
# rounds (flow/route_repair.tcl), which this follows with the trunks aside.
set diode_cell     sky130_fd_sc_hd__diode_2
set antenna_rounds 3
set antenna_repaired 0
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file [file join $report_dir 8_eco_antenna_round_$round.txt]]
  note "ECO antenna check $round: $violations nets"
  if {$violations == 0} break
  set antenna_repaired 1
  trunk_rules_off
  note "trunk nets kept out of the antenna repair: [trunks_aside]"
  set earlier [placed_cells]
  repair_antennas $diode_cell -ratio_margin 10
  global_route -start_incremental
  legalize_diodes $earlier
  global_route -end_incremental -allow_congestion
  trunks_back
  trunk_rules_on
  check_placement -verbose
  global_connect
  eco_route_clean [file join $report_dir 8_eco_drc_antenna_$round.rpt] "ECO route after antenna repair $round"
}

if {![dict size $eco_nets] && !$antenna_repaired} {
  keep_input "no driver resized and no antenna net"
}
write_stage_db 8_eco

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

extract_stage 8_eco $flow_corners
read_stage_spefs 8_eco $flow_corners
report_stage 8_eco


set output_pins [slew_pins $data_max_transition [file join $report_dir 8_eco_slew_output.rpt]]
set target_pins [slew_pins $slew_target [file join $report_dir 8_eco_slew_target.rpt]]
set output_caps [cap_pins [file join $report_dir 8_eco_cap_output.rpt]]
note "output: [llength $output_pins] pins over $data_max_transition ns, [llength $target_pins] over $slew_target ns, [llength $output_caps] drivers over their capacitance limit at ss"
set report [file join $report_dir 8_eco.txt]
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set resize_report [open [file join $report_dir 8_eco_resized.txt] a]
puts $resize_report "\nSlew of each resized driver's net on the extracted route, ns"
dict for {name entry} $resized {
  puts $resize_report [format "%-48s %8.3f" $name [net_slew [dict get $resized_nets $name]]]
}
close $resize_report
set antenna_nets [check_antennas -report_violating_nets -report_file [file join $report_dir 8_eco_antennas.txt]]
note "after the route: $antenna_nets antenna nets"

# A result that misses setup or hold where the input did not, or by more
# than timing_tolerance beyond the input, is not taken: the input goes on
# instead. The tolerance covers the timer's noise between two extractions
# of nets that the stage did not touch: on run 15's 8_hold the trial read
# func hold at -0.020 ns before and after (soft_ready to
# u_soft_port.done_reg; +0.013 ns at sign-off in run 15), and
# a guard without it passed the input on.
lassign [eco_slacks] output_setup output_hold
note [format "slack: setup %.4f to %.4f ns, hold %.4f to %.4f ns" $input_setup $output_setup $input_hold $output_hold]
set timing_tolerance 0.005
if {$output_setup < min(0.0, $input_setup) - $timing_tolerance
    || $output_hold < min(0.0, $input_hold) - $timing_tolerance} {
  keep_input "the ECO's timing is worse below zero"
}
