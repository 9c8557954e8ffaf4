# ============================================================================
# fast_func_path.tcl : hold cells taken off the worst func hold path
# ============================================================================

# Writes CASE_TARGET, a copy of CASE_SOURCE in which the delay cells of the
# worst func hold path at ff whose delay cells together take more than its
# hold slack are taken out, their loads moved to their inputs' nets. Run
# 14's worst path with a delay cell had 0.284 ns of slack, and that one
# cell made a buf_16, as this case did up to then, left it at +0.014 ns.
source flow/common.tcl

read_corners $flow_corners
read_db $::env(CASE_SOURCE)
set ::clock_tree_built 1
read_mode func
free_test_pins
set_layers
estimate_parasitics -placement

# A cell's delay on the path is the arrival at its output less the arrival
# at its input.
set delay_cells {}
foreach path_end [find_timing_paths -path_delay min -corner ff_n40C_1v95 -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  set taken 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      if {$previous ne "" && [lindex $previous 0] eq [get_full_name $cell]
          && [regexp {__(dlygate|dlymetal|clkdlybuf)} [get_property [get_property $cell liberty_cell] name]]} {
        lappend cells [get_full_name $cell]
        set taken [expr {$taken + [get_property $point arrival] - [lindex $previous 1]}]
      }
      set previous [list [get_full_name $cell] [get_property $point arrival]]
    }
  }
  if {[llength $cells] && $taken > [get_property $path_end slack] + 0.02} {
    set delay_cells $cells
    break
  }
}
if {![llength $delay_cells]} {
  error "no func hold path among the 200 worst of $::env(CASE_SOURCE) whose delay cells exceed its slack"
}
puts [format "taken out: %s, %.3f ns of delay against %.3f ns of slack" [join $delay_cells {, }] $taken [get_property $path_end slack]]

set block [ord::get_db_block]
foreach name $delay_cells {
  set inst   [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

write_db $::env(CASE_TARGET)
