# ============================================================================
# eco.tcl : timing repair of one mode on the routed database
# ============================================================================

source flow/common.tcl

# ECO_MODE names the mode, ECO_INPUT and ECO_OUTPUT the stages.
set mode   $::env(ECO_MODE)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

read_stage_db $input
set ::clock_tree_built 1
read_mode $mode
if {$mode eq "func"} {
  free_test_pins
}
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set report [file join $report_dir $output.txt]
close [open $report w]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The platform's rules hold one process corner, which serves both flow
# corners, as in the final stage.
set rcx_rules [file join $::env(FLOW_HOME) platforms sky130hd rcx_patterns.rules]
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $build_dir $input.spef]
write_spef $spef
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}
report_stage ${output}_before

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Nets that the detailed router left on met5 are routed again.
source flow/met5_keepout.tcl
set stray_nets [met5_stray_nets]

# The trunk rule stops the global router's incremental maze stage with
# GRT-0183, so the trunks lose it while the router works and get it back
# before the detailed route. Their wires are not touched.
set_routing_layers -signal $signal_layers -clock met4-met5
set trunk_rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set trunk_rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

set hold_margin 0.05
global_route -start_incremental
repair_design
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Cells that kept their master and place are locked, so that legalization
# moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    set old [dict get $before_cells $name]
    if {[lindex $old 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# A net is routed again where its pins changed, or where a cell on it is
# new, resized or moved.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} continue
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
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
foreach net $stray_nets {
  dict set changed [$net getName] 1
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[dict exists $trunk_rules $name]} {
    error "a trunk net changed in the repair: $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set line [format "cells new or changed: %d, nets routed again: %d" \
  [expr {[llength [$block getInsts]] - [dict size $before_cells]}] [dict size $changed]]
puts $line
set channel [open $report a]
puts $channel $line
close $channel

global_route -end_incremental -allow_congestion
dict for {name rule} $trunk_rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The range is opened to met5 for the trunks' existing routes, as in the
# detailed route stage, and met5 is obstructed beside them.
set_routing_layers -signal met1-met5 -clock met4-met5
set keepout [met5_keepout_create [met5_trunk_wire_boxes]]
clear_extended_wires
detailed_route -output_drc [file join $report_dir ${output}_drc.rpt] \
  -droute_end_iter 40 -drc_report_iter_step 5 -verbose 1
met5_keepout_remove $keepout
write_stage_db $output

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir $output.spef]
foreach corner $flow_corners {
  read_spef -corner $corner [file join $build_dir $output.spef]
}
report_stage ${output}_after
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
