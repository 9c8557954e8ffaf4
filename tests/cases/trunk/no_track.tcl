# ============================================================================
# no_track.tcl : bad input of the trunk guide fit (flow/trunk_guides.tcl)
# ============================================================================

# Reads CASE_SOURCE, a database with the power grid. First a trunk met5
# guide box on a gcell row with no usable track must move to a row
# that holds a usable track (an error other than the expected one if not).
# Then, with a strap laid over the whole core, the fit must stop with
# "has no usable track".
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
source flow/trunk_guides.tcl

set met5    [[ord::get_db_tech] findLayer met5]
set width   [expr {2 * [$met5 getWidth]}]
set spacing [expr {2 * [$met5 getSpacing]}]
set straps  [trunk_strap_rows]
if {[llength $straps] == 0} {
  error "case: no met5 strap in $::env(CASE_SOURCE)"
}
set core [$block getCoreArea]
set rows [[$block getGCellGrid] getGridY]
set x0 [expr {[$core xMin] + 100000}]
set x1 [expr {$x0 + 200000}]

# The first gcell row above the core's middle that holds no usable track,
# such as a row that a strap crosses
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set step [expr {[lindex $rows 1] - [lindex $rows 0]}]
set y0 ""
foreach row $rows {
  if {$row < $middle} continue
  if {[llength [trunk_usable_tracks $straps $x0 $x1 $row [expr {$row + $step}] $width $spacing]] == 0} {
    set y0 $row
    break
  }
}
if {$y0 eq ""} {
  error "case: every row above the middle holds a usable track"
}
set y1 [expr {$y0 + $step}]
lassign [trunk_guides_fit [list [list $x0 $y0 $x1 $y1 met5]] $straps $width $spacing] fitted moved
if {[llength $moved] != 1} {
  error "case: the box on the strap row ($y0 $y1) was not moved"
}
lassign [lindex $moved 0] - - - - new_y0 new_y1 track
if {[llength [trunk_usable_tracks $straps $x0 $x1 $new_y0 $new_y1 $width $spacing]] == 0} {
  error "case: the moved box's row ($new_y0 $new_y1) holds no usable track"
}
puts "box on row $y0..$y1 moved to row $new_y0..$new_y1, track $track"

set covered [list [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]]]
trunk_guides_fit [list [list $x0 $y0 $x1 $y1 met5]] $covered $width $spacing
puts "trunk guide fit passed"
