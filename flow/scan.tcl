# ============================================================================
# scan.tcl : scan chains stitched by placement, lockup latches
# ============================================================================

source flow/common.tcl

read_stage_db 5_place
read_mode func
free_test_pins
set_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Each flip-flop's clock is traced back to clk or to one of the two clock
# muxes. Clock gates and buffers keep the domain of their input.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_domain {net} {
  global domain_of_net
  set name [$net getName]
  if {[info exists domain_of_net($name)]} {
    return $domain_of_net($name)
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    switch [$bterm getName] {
      clk        { set domain {core_clk rise} }
      axi_clk    { set domain {axi_clk rise} }
      sample_clk { set domain {sample_clk rise} }
    }
  }
  if {$domain eq ""} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net $name has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_axi_clk_mux.* [$inst getName]]} {
      set domain {axi_clk rise}
    } elseif {[string match u_smp_clk_mux.* [$inst getName]]} {
      set domain {sample_clk rise}
    } elseif {[string match *__sdlclkp_* $master]} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {__(clk)?buf_} $master]} {
      set domain [clock_domain [[$inst findITerm A] getNet]]
    } elseif {[regexp {__(clk)?inv_} $master]} {
      lassign [clock_domain [[$inst findITerm A] getNet]] root edge
      set domain [list $root [expr {$edge eq "rise" ? "fall" : "rise"}]]
    } else {
      error "clock net $name is driven by $master [$inst getName]"
    }
  }
  set domain_of_net($name) $domain
  return $domain
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match *__sdlclkp_* [$master getName]]} continue
  if {![regexp {__s(e)?df} [$master getName]]} {
    error "[$inst getName] ([$master getName]) is no scan flip-flop"
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      error "[$inst getName]/$pin is already connected"
    }
  }
  lassign [clock_domain [[$inst findITerm CLK] getNet]] root edge
  if {$edge ne "rise"} {
    error "[$inst getName] is clocked on the falling edge of $root, which the chain order does not handle"
  }
  set domain($inst) $root
  lappend flops $inst
}
puts "scan flip-flops: [llength $flops]"

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# The first stage of every synchronizer shifts straight into its second
# stage. No chain then ends on a first stage, and no first stage drives a
# lockup latch or a port.
set first_stages {}
foreach inst $flops {
  if {[regexp {\.meta(\\\[[0-9]+\\\])?_reg$} [$inst getName]]} {
    lappend first_stages $inst
  }
}
foreach inst $first_stages {
  set second ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [info exists domain([$iterm getInst])]} {
      set second [$iterm getInst]
    }
  }
  if {$second eq "" || $domain($second) ne $domain($inst)} {
    error "synchronizer stage [$inst getName] has no second stage in its domain"
  }
  set second_stage($inst) $second
  set paired($second) 1
}
puts "synchronizer pairs: [llength $first_stages]"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Units (a flip-flop, or a synchronizer pair) are swept in horizontal strips,
# alternately east and west, so that neighbours in a chain sit close.
set strip_height 48.0
set domain_names {}
foreach inst $flops {
  if {[info exists paired($inst)]} continue
  set root $domain($inst)
  if {$root ni $domain_names} {
    lappend domain_names $root
    set units($root) {}
    set size($root) 0
  }
  lassign [$inst getLocation] x y
  set strip [expr {int($y / ($strip_height * $dbu))}]
  set key [expr {$strip * 1.0e9 + ($strip % 2 ? -$x : $x)}]
  set members [list $inst]
  if {[info exists second_stage($inst)]} {
    lappend members $second_stage($inst)
  }
  lappend units($root) [list $key $members]
  incr size($root) [llength $members]
}
foreach root $domain_names {
  set units($root) [lsort -real -index 0 $units($root)]
  puts "domain $root: $size($root) flip-flops"
}

# ----------------------------------------------------------------------------
# Domains to chains
# ----------------------------------------------------------------------------

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [linsert $rest 0 $item]
    }
  }
  return $result
}

# Chains take floor(N/8) flip-flops and the remainder one more each. The
# domain order and the place of the longer chains are chosen so that the
# fewest domain boundaries fall inside a chain, since each costs a lockup.
set chain_count 8
set total [llength $flops]
set short [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set best_lockups ""
foreach order [permutations $domain_names] {
  set boundaries {}
  set position 0
  foreach root [lrange $order 0 end-1] {
    incr position $size($root)
    lappend boundaries $position
  }
  for {set mask 0} {$mask < (1 << $chain_count)} {incr mask} {
    set longer 0
    for {set k 0} {$k < $chain_count} {incr k} {
      incr longer [expr {($mask >> $k) & 1}]
    }
    if {$longer != $extra} continue
    set cuts {}
    set position 0
    for {set k 0} {$k < $chain_count} {incr k} {
      incr position [expr {$short + (($mask >> $k) & 1)}]
      lappend cuts $position
    }
    set lockups 0
    foreach boundary $boundaries {
      if {$boundary ni $cuts} {
        incr lockups
      }
    }
    if {$best_lockups eq "" || $lockups < $best_lockups} {
      set best_lockups $lockups
      set best_order   $order
      set best_mask    $mask
    }
  }
}
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$short + (($best_mask >> $k) & 1)}]
}
puts "domain order [join $best_order {, }], chain lengths [join $lengths {, }]"

# Units in domain order. A pair that would straddle a cut lets the next
# single flip-flop go first, so that the chain ends on a second stage.
set queue {}
foreach root $best_order {
  foreach unit $units($root) {
    lappend queue [lindex $unit 1]
  }
}
set chains {}
set index 0
foreach length $lengths {
  set chain {}
  while {[llength $chain] < $length} {
    set members [lindex $queue $index]
    if {[llength $chain] + [llength $members] > $length} {
      set single [lsearch -start $index [lmap unit $queue {llength $unit}] 1]
      if {$single < 0} {
        error "no single flip-flop left to close chain [llength $chains]"
      }
      set members [lindex $queue $single]
      set queue [linsert [lreplace $queue $single $single] $index $members]
    }
    lappend chain {*}$members
    incr index
  }
  lappend chains $chain
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

proc pin_location {bterm} {
  global block
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Tie cells or synthesis buffers hold scan_out low until now. They are
# removed, and each port gets a buffer like every other port.
proc free_output {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match *__conb_* $master]} {
    $driver disconnect
  } elseif {[regexp {__buf_} $master]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
      free_output $input
      odb::dbNet_destroy $input
    }
    return
  } else {
    error "[$net getName] is driven by $master [$inst getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  if {[string match *__conb_* $master]} {
    odb::dbInst_destroy $inst
  }
}

set port_buffer   sky130_fd_sc_hd__buf_4
set lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_enable [[[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm X] getNet]
set buffer_master [$db findMaster $port_buffer]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set lockup_count 0
set report [open [file join $report_dir scan_chains.txt] w]
set order  [open [file join $report_dir scan_order.txt] w]
puts $report [format "%-6s %-7s %-8s %s" chain length lockups domains]

for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]

  # Head
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set in_net  [$in_port getNet]
  set head_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
  place_beside $head_buffer {*}[pin_location $in_port]
  set link [odb::dbNet_create $block scan_head_$k]
  [$head_buffer findITerm A] connect $in_net
  [$head_buffer findITerm X] connect $link
  puts $order "$k 0 scan_in\[$k\]"

  # Flip-flops, with a latch where the domain changes
  set previous ""
  set position 0
  set chain_lockups 0
  set chain_domains {}
  foreach inst $chain {
    if {$domain($inst) ni $chain_domains} {
      lappend chain_domains $domain($inst)
    }
    if {$previous ne "" && $domain($inst) ne $domain($previous)} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$lockup_count]
      place_beside $latch {*}[$previous getLocation]
      [$latch findITerm D] connect $link
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set link [odb::dbNet_create $block scan_lockup_${lockup_count}_q]
      [$latch findITerm Q] connect $link
      puts $order "$k $position [$latch getName] lockup $domain($previous) to $domain($inst)"
      incr lockup_count
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $link
    [$inst findITerm SCE] connect $scan_enable
    set link [[$inst findITerm Q] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_q_[$inst getId]]
      [$inst findITerm Q] connect $link
    }
    incr position
    puts $order "$k $position [$inst getName] $domain($inst)"
    set previous $inst
  }

  # Tail
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set out_net  [$out_port getNet]
  free_output $out_net
  set tail_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
  place_beside $tail_buffer {*}[pin_location $out_port]
  [$tail_buffer findITerm A] connect $link
  [$tail_buffer findITerm X] connect $out_net
  puts $order "$k [expr {$position + 1}] scan_out\[$k\]"

  puts $report [format "%-6d %-7d %-8d %s" $k $position $chain_lockups [join $chain_domains ,]]
  puts [format "chain %d: %d flip-flops, %d lockup latches, %s" $k $position $chain_lockups [join $chain_domains {, }]]
}
close $report
close $order
puts "lockup latches: $lockup_count"

# ----------------------------------------------------------------------------
# Enable tree, chain repeaters and legalization
# ----------------------------------------------------------------------------

# scan_en now reaches every flip-flop, and the chain heads and tails run to
# the south pins, so the nets are repaired before the clock tree.
estimate_parasitics -placement
repair_design -verbose

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
report_stage 5_1_scan

write_stage_db 5_1_scan
write_verilog [file join $build_dir 5_1_scan.v]
