# ============================================================================
# met5_keepout.tcl : met5 obstructions beside the clock trunks
# ============================================================================

# The detailed router needs met5 in its signal range for the trunks, and
# then takes met5 for a few signal and tree nets despite their guides. While
# it works, met5 is obstructed everywhere except beside the trunks: each
# box, widened by keepout_margin, stays open. The obstructions follow the
# boxes' own edges, so no met5 is open beside a trunk beyond that margin.
set keepout_margin 4.0

# Boxes are {x0 y0 x1 y1} in database units.
proc met5_keepout_create {trunk_boxes} {
  global keepout_margin
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer met5]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($keepout_margin * $units)}]
  set core   [$block getCoreArea]
  set widened {}
  set edges [list [$core yMin] [$core yMax]]
  foreach box $trunk_boxes {
    lassign $box bx0 by0 bx1 by1
    set y0 [expr {max([$core yMin], $by0 - $margin)}]
    set y1 [expr {min([$core yMax], $by1 + $margin)}]
    if {$y1 <= $y0} continue
    lappend widened [list [expr {$bx0 - $margin}] $y0 [expr {$bx1 + $margin}] $y1]
    lappend edges $y0 $y1
  }
  set edges [lsort -integer -unique $edges]
  set obstructions {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set cuts {}
    foreach box $widened {
      lassign $box bx0 by0 bx1 by1
      if {$by0 <= $y0 && $by1 >= $y1} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set x [$core xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} {
        lappend obstructions [odb::dbObstruction_create $block $layer $x $y0 $cx0 $y1]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < [$core xMax]} {
      lappend obstructions [odb::dbObstruction_create $block $layer $x $y0 [$core xMax] $y1]
    }
  }
  puts "met5 keep-out: [llength $obstructions] obstructions beside [llength $trunk_boxes] trunk boxes"
  return $obstructions
}

proc met5_keepout_remove {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# met5 boxes of a net's routed wires, in database units
proc met5_wire_boxes {net} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return $boxes
  }
  set iterator   [odb::new_dbWirePathItr]
  set path       [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $iterator
  return $boxes
}

proc met5_trunk_wire_boxes {} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend boxes {*}[met5_wire_boxes $net]
    }
  }
  return $boxes
}

# Nets other than trunks and straps that hold met5 wires
proc met5_stray_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial]} continue
    if {[llength [met5_wire_boxes $net]]} {
      lappend nets $net
    }
  }
  return $nets
}
