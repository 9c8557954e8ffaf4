# ============================================================================
# eco_route.tcl : step-by-step detailed route of changed nets on a routed
#                 database, in the session that changed them
# ============================================================================

# Sourced by the repair stage (flow/route_repair.tcl), the route hold stage
# (flow/route_hold.tcl) and the ECO stage (flow/eco.tcl). The caller keeps
# the block in the global variable block and has sourced
# flow/met5_keepout.tcl and flow/step_notes.tcl; eco_route routes every net
# whose wires were removed.

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------

proc eco_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# Every cell's master and place and every net's pins before a repair
proc eco_snapshot {} {
  global block eco_cells eco_nets
  set eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set eco_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set eco_nets [$net getName] [eco_net_pins $net]
  }
}

proc eco_new_cells {} {
  global block eco_cells
  return [expr {[llength [$block getInsts]] - [dict size $eco_cells]}]
}

# Cells that kept their master are locked, so that legalization moves only
# new and resized cells.
proc eco_legalize {} {
  global block eco_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $eco_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# A net is routed again where its pins changed, or where a cell on it is
# new, resized or moved.
proc eco_changed_nets {} {
  global block eco_cells eco_nets
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name]
        && [dict get $eco_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $eco_nets $name] || [dict get $eco_nets $name] ne [eco_net_pins $net]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# The changed nets lose their wires. A trunk net among them stops the
# repair, since the trunks keep their routes (flow/trunk_rules.tcl).
proc eco_clear_wires {changed label} {
  global block trunk_rules
  foreach name [dict keys $changed] {
    if {[dict exists $trunk_rules $name]} {
      error "a trunk net changed in the $label: $name"
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ----------------------------------------------------------------------------
# Guides of the detailed route
# ----------------------------------------------------------------------------

# The detailed route's guides name the nets before the repair stage gave
# the tree's nets their suffix (flow/net_names.tcl). The guides are written
# again with the names of the database and read.
proc eco_read_guides {source_file target_file} {
  global block
  set source [open $source_file]
  set target [open $target_file w]
  while {[gets $source line] >= 0} {
    set name [string trim $line]
    if {[llength [split $name]] == 1 && $name ni {( )} && [$block findNet $name] eq "NULL"
        && [$block findNet ${name}_clk] ne "NULL"} {
      set line ${name}_clk
    }
    puts $target $line
  }
  close $source
  close $target
  read_guides $target_file
}

# ----------------------------------------------------------------------------
# met5 corridors
# ----------------------------------------------------------------------------

# met5 stays open beside every met5 guide and every met5 wire that the
# routed database already holds, and is closed everywhere else. With
# corridors from the trunk nets' guides alone, 33 violations stood on
# existing met5 wires under the keep-out through the incremental steps, and
# the search and repair steps then moved those nets onto met1 over the
# SRAMs (trial on run 11's routed database).
proc eco_met5_boxes {guide_file} {
  global block
  set boxes {}
  set input [open $guide_file]
  while {[gets $input line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 5 && [lindex $fields 4] eq "met5"} {
      lappend boxes [lrange $fields 0 3]
    }
  }
  close $input
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend boxes {*}[met5_wire_boxes $net]
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Worker grids clear of split pins
# ----------------------------------------------------------------------------

# A routed wire that the router split at a worker's edge can end on a cell's
# pin, with every access point of that pin on the far side of the edge. When
# a later session's worker has its edge on the same gcell line, the worker
# beyond it takes the pin without an access point and the route stops with
# DRT-1231 (run 11: u_seq.g_tap[0]...bits[18]_reg/RESET_B of net16810 at
# x = 1,545.6 um, gcell line 224, an edge of the default first iteration).
# Such ends are listed here with their gcell line and net.
proc split_pin_ends {} {
  global block
  set step [lindex [[$block getGCellGrid] getGridX] 1]
  set found {}
  set path_iterator [odb::new_dbWirePathItr]
  set path          [odb::new_dbWirePath]
  set path_shape    [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set ends {}
    set vias {}
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      set point [$path cget -point]
      set previous [list [$point x] [$point y]]
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set point [$path_shape cget -point]
        set here [list [$point x] [$point y]]
        if {[$shape isVia]} {
          lappend vias $here
        } elseif {[[$shape getTechLayer] getName] in {li1 met1}} {
          lappend ends $previous $here
        }
        set previous $here
      }
    }
    foreach end [lsort -unique $ends] {
      lassign $end x y
      if {($x % $step && $y % $step) || $end in $vias} continue
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        lassign [[$iterm getInst] getLocation] origin_x origin_y
        set access_x {}
        set access_y {}
        foreach access [$iterm getPrefAccessPoints] {
          lassign [$access getPoint] access_dx access_dy
          lappend access_x [expr {$origin_x + $access_dx}]
          lappend access_y [expr {$origin_y + $access_dy}]
        }
        foreach {coordinate points} [list $x $access_x $y $access_y] {
          if {$coordinate % $step} continue
          set below [llength [lmap point $points {expr {$point <= $coordinate ? 1 : [continue]}}]]
          set above [llength [lmap point $points {expr {$point >= $coordinate ? 1 : [continue]}}]]
          if {!$below || !$above} {
            lappend found [list [expr {$coordinate / $step}] $net]
          }
        }
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $path_iterator
  return $found
}

# Nets of the split ends on the edges of a grid, size and residue of its
# offset
proc ends_hit {ends size residue} {
  set nets {}
  foreach end $ends {
    lassign $end line net
    if {$line % $size == $residue && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

proc trunk_net {net} {
  return [expr {[$net getNonDefaultRule] ne "NULL"
                || ([info exists ::trunk_rules] && [dict exists $::trunk_rules [$net getName]])}]
}

# Every step runs on a worker grid of 7 gcells, the router's default, and
# the nets whose split ends lie on the edges of the grids taken lose their
# wires, so that the first step routes them again with the changed nets.
# The first step starts its workers at gcell 0: a backward offset there
# stopped the router on an assertion in initDR_mergeBoundaryPin, and a
# forward one left the changed nets at the die's south edge unrouted, with
# DRT-0206 (trials on run 11's routed database). Later steps alternate the
# two backward offsets whose edges hold the fewest such nets. A trunk net
# keeps its wires, so a grid with a trunk's split end on its edges is not
# taken, and where every first grid of 7 gcells has one, the first step
# takes the smallest larger size that has none.
#
# A grid chosen to miss every split end is large, since a routed database
# holds such ends on 29 to 45 gcell lines: on its 26 gcells, run 18's
# repair round of 506 nets took 34 minutes for its first step and about as
# long for its second, with about two of its 12 threads busy.
# Returns the first grid and the list of later grids.
proc eco_worker_grids {} {
  global block
  set ends [split_pin_ends]
  set lines [lsort -unique -integer [lmap end $ends {lindex $end 0}]]
  set protected [lmap end $ends {expr {[trunk_net [lindex $end 1]] ? $end : [continue]}}]
  note "split pin ends: [llength $ends] on [llength $lines] gcell lines, [llength $protected] of them on trunk nets"

  set first_grid {}
  for {set size 7} {$size <= 40} {incr size} {
    if {![llength [ends_hit $protected $size 0]]} {
      set first_grid [list $size 0]
      break
    }
  }
  if {![llength $first_grid]} {
    error "no worker size up to 40 gcells has its edges clear of trunk nets' split pin ends"
  }
  set offsets {}
  for {set residue 1} {$residue < 7} {incr residue} {
    if {[llength [ends_hit $protected 7 $residue]]} continue
    lappend offsets [list [llength [ends_hit $ends 7 $residue]] $residue]
  }
  set later_grids [lmap entry [lrange [lsort -integer -index 0 [lsort -integer -index 1 $offsets]] 0 1] {
    list 7 [expr {[lindex $entry 1] - 7}]
  }]
  if {![llength $later_grids]} {
    set later_grids [list $first_grid]
  }

  set cleared {}
  foreach grid [list $first_grid {*}$later_grids] {
    lassign $grid size offset
    foreach net [ends_hit $ends $size [expr {$offset % $size}]] {
      if {[trunk_net $net] || $net in $cleared} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend cleared $net
    }
  }
  note "worker grids: first $first_grid, then $later_grids; nets of split pin ends on their edges routed again: [llength $cleared] ([join [lmap net $cleared {$net getName}] {, }])"
  return [list $first_grid $later_grids]
}

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# The router runs step by step in this session. Every step rips up in the
# incremental mode, which keeps each net that had wires when the router
# read the database and lets it move only the nets routed here. Later steps
# alternate the clear grids, and raise the maze effort and the marker cost
# as the default schedule does from its fourth iteration. Steps in the
# search and repair mode follow only where the incremental steps stop
# short, and those may move any net beside a violation.
#
# The route runs with met1 to met5 as its signal range, met5 closed outside
# the corridors, and returns the number of violations left; a step that
# stops the router is an error.
set eco_route_cost        8
set eco_marker_cost       32
set eco_incremental_steps 8
set eco_repair_steps      10

proc eco_route {drc_file met5_boxes clock_layers label} {
  global eco_route_cost eco_marker_cost eco_incremental_steps eco_repair_steps
  lassign [eco_worker_grids] first_grid later_grids
  set_routing_layers -signal met1-met5 -clock $clock_layers
  set keepout [met5_keepout_create $met5_boxes]
  detailed_route -single_step_dr -output_drc $drc_file -drc_report_iter_step 1 -verbose 1
  note "$label: router set up"

  set counts {}
  set rc $eco_route_cost
  set mc $eco_marker_cost
  set steps [list [list incremental $first_grid [list 3 $rc 0 $rc 1.0 3 1]]]
  for {set step 1} {$step <= $eco_incremental_steps + $eco_repair_steps} {incr step} {
    set grid [lindex $later_grids [expr {($step - 1) % [llength $later_grids]}]]
    if {$step <= $eco_incremental_steps} {
      lappend steps [list incremental $grid [list 8 $rc $mc [expr {2 * $rc}] 0.95 3 0]]
    } else {
      lappend steps [list "search and repair" $grid [list 8 [expr {2 * $rc}] $mc [expr {4 * $rc}] 0.95 0 0]]
    }
  }
  # Two incremental steps in a row without a new lowest count end the
  # incremental steps. Run 13's antenna round stood at 4 for six
  # incremental steps of about three minutes, and its first search and
  # repair step cleared them.
  set count -1
  set step 0
  set stalled 0
  foreach entry $steps {
    lassign $entry mode grid arguments
    lassign $grid size offset
    if {$mode eq "incremental" && $stalled} continue
    if {[catch {drt::step_dr $size $offset {*}$arguments} message]} {
      note "$label: step $step, $mode, size $size, offset $offset: stopped: $message"
      catch {drt::step_end}
      met5_keepout_remove $keepout
      error "route step failed: $message"
    }
    set count [detailed_route_num_drvs]
    lappend counts $count
    if {$mode eq "incremental" && [llength $counts] > 2
        && min([lindex $counts end], [lindex $counts end-1]) >= [tcl::mathfunc::min {*}[lrange $counts 0 end-2]]} {
      set stalled 1
    }
    note "$label: step $step, $mode, size $size, offset $offset: $count violations"
    incr step
    if {$count == 0} break
  }
  drt::step_end
  met5_keepout_remove $keepout
  note "$label: violations by step: $counts"
  return $count
}
