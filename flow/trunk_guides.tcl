# ============================================================================
# trunk_guides.tcl : trunk met5 guides on rows where the trunk rule fits
# ============================================================================

# The met5 supply straps run every 13.6 um (1.6 um wide, 12.0 um apart),
# and met5 tracks every 3.4 um. A trunk wire on met5 is 3.2 um wide and
# keeps 3.2 um from the straps, so only one track in each gap between two
# straps can carry it. The global router counts met5 capacity by gcell row
# (6.9 um) and can put a trunk's met5 run on a row with no such track,
# often a row that a strap crosses. The detailed router cannot lay the
# trunk rule in such a guide and runs the trunk off its layers on met3 in
# the same row. Each met5 guide box of a trunk whose rows hold no usable
# track moves to the nearest row that holds one, and a met4 box over both
# rows joins the run's pins and vertical runs to it.

# Nets with the trunk rule
proc trunk_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# met5 guide boxes of the trunks in a guide file, each widened by half the
# trunk wire's width, since the wire may stand that far past its row; the
# met5 keep-out leaves corridors beside them
proc trunk_guide_boxes {guide_file trunk_names} {
  set half  [[[ord::get_db_tech] findLayer met5] getWidth]
  set input [open $guide_file]
  set boxes {}
  set is_trunk 0
  while {[gets $input line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ni {( )}} {
      set is_trunk [expr {[lsearch -exact $trunk_names [lindex $fields 0]] >= 0}]
    } elseif {$is_trunk && [llength $fields] == 5 && [lindex $fields 4] eq "met5"} {
      lassign $fields x0 y0 x1 y1
      lappend boxes [list $x0 [expr {$y0 - $half}] $x1 [expr {$y1 + $half}]]
    }
  }
  close $input
  return $boxes
}

# met5 strap intervals {y0 y1 x0 x1} of the supply nets, in database units
proc trunk_strap_rows {} {
  set block [ord::get_db_block]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
        if {[$box getDX] <= [$box getDY]} continue
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  return $straps
}

# Centres of the met5 tracks in y whose trunk wire of the given width keeps
# the given spacing from every strap that overlaps x0..x1, within y0..y1
proc trunk_usable_tracks {straps x0 x1 y0 y1 width spacing} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer met5]]
  set half  [expr {$width / 2}]
  set usable {}
  foreach y [$grid getGridY] {
    if {$y < $y0 || $y > $y1} continue
    set clear 1
    foreach strap $straps {
      lassign $strap sy0 sy1 sx0 sx1
      if {$sx1 <= $x0 || $sx0 >= $x1} continue
      if {$y + $half + $spacing > $sy0 && $y - $half - $spacing < $sy1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend usable $y
    }
  }
  return $usable
}

# Rewrites the guide boxes of one trunk net. Boxes are {x0 y0 x1 y1 layer}
# in database units. Returns {boxes moved}, moved being the moved met5 boxes
# as {x0 y0 x1 y1 new_y0 new_y1 track}.
proc trunk_guides_fit {boxes straps width spacing} {
  set block [ord::get_db_block]
  set rows  [[$block getGCellGrid] getGridY]
  set result {}
  set moved {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 layer
    if {$layer ne "met5" || [llength [trunk_usable_tracks $straps $x0 $x1 $y0 $y1 $width $spacing]] > 0} {
      lappend result $box
      continue
    }
    # The nearest usable track within two rows' height on either side
    set reach [expr {2 * ($y1 - $y0)}]
    set best ""
    set centre [expr {($y0 + $y1) / 2.0}]
    foreach y [trunk_usable_tracks $straps $x0 $x1 [expr {$y0 - $reach}] [expr {$y1 + $reach}] $width $spacing] {
      if {$best eq "" || abs($y - $centre) < abs($best - $centre)} {
        set best $y
      }
    }
    if {$best eq ""} {
      error "trunk met5 guide ($x0 $y0 $x1 $y1) has no usable track within [expr {$reach / 1000.0}] um"
    }
    # The gcell row that holds the track
    set row_y0 [lindex $rows 0]
    foreach row $rows {
      if {$row <= $best} {
        set row_y0 $row
      }
    }
    set row_y1 [expr {$row_y0 + ($y1 - $y0)}]
    lappend result [list $x0 $row_y0 $x1 $row_y1 met5]
    lappend result [list $x0 [expr {min($y0, $row_y0)}] $x1 [expr {max($y1, $row_y1)}] met4]
    lappend moved [list $x0 $y0 $x1 $y1 $row_y0 $row_y1 $best]
  }
  return [list $result $moved]
}

# Copies a guide file, fitting the guides of the named trunk nets
proc trunk_guides_copy {input_file output_file trunk_names} {
  set tech    [ord::get_db_tech]
  set met5    [$tech findLayer met5]
  set width   [expr {2 * [$met5 getWidth]}]
  set spacing [expr {2 * [$met5 getSpacing]}]
  set straps  [trunk_strap_rows]
  set input  [open $input_file]
  set output [open $output_file w]
  set net_name ""
  set is_trunk 0
  set boxes {}
  set moves 0
  while {[gets $input line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ni {( )}} {
      set net_name [lindex $fields 0]
      set is_trunk [expr {[lsearch -exact $trunk_names $net_name] >= 0}]
      set boxes {}
      puts $output $line
    } elseif {[llength $fields] == 5} {
      if {[lindex $fields 4] eq "met5" && !$is_trunk} {
        error "net $net_name has a met5 guide, and only the trunks may use met5"
      }
      if {$is_trunk} {
        lappend boxes $fields
      } else {
        puts $output $line
      }
    } elseif {$line eq ")" && $is_trunk} {
      lassign [trunk_guides_fit $boxes $straps $width $spacing] fitted moved
      foreach box $fitted {
        puts $output [join $box " "]
      }
      foreach move $moved {
        lassign $move x0 y0 x1 y1 row_y0 row_y1 track
        puts [format "trunk guide %s: met5 %.1f..%.1f um moved from row %.1f..%.1f to row %.1f..%.1f, track %.1f" \
          $net_name [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}] \
          [expr {$row_y0 / 1000.0}] [expr {$row_y1 / 1000.0}] [expr {$track / 1000.0}]]
        incr moves
      }
      puts $output $line
    } else {
      puts $output $line
    }
  }
  close $input
  close $output
  puts "trunk guides: $moves met5 boxes moved to rows with a usable track"
}

# Wire segments of the trunk nets off met4 and met5 that are longer than
# access_um (pin access is shorter), written to the log
proc report_trunk_layers {trunk_names {access_um 15.0}} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set runs 0
  set total 0.0
  foreach name $trunk_names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      puts "trunk $name: not routed"
      incr runs
      continue
    }
    set iterator   [odb::new_dbWirePathItr]
    set path       [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer in {met4 met5}} continue
        set length [expr {double(max([$shape getDX], [$shape getDY])) / $units}]
        if {$length > $access_um} {
          puts [format "trunk %s: %.1f um on %s at (%.1f %.1f)" $name $length $layer \
            [expr {double([$shape xMin]) / $units}] [expr {double([$shape yMin]) / $units}]]
          incr runs
          set total [expr {$total + $length}]
        }
      }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $iterator
  }
  note [format "trunk runs off met4 and met5 over %.0f um: %d, %.1f um" $access_um $runs $total]
}
