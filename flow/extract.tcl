# ============================================================================
# extract.tcl : OpenRCX extraction with the kit's rules of one corner
# ============================================================================

# The kit's OpenRCX rules come in a minimum, nominal and maximum set, taken
# at the fast, typical and slow corners, and sign-off extracts each corner
# with its set. The flow's stages extract the same way, so that the repair
# stage's balance and slew repair read the wires as sign-off reads them.
# Run 14's routed tree, extracted with the platform's one nominal rule set,
# put core_clk's latest register at 3.421 ns where sign-off read 3.546 ns,
# and its worst slew pin at 0.855 ns where sign-off read 0.910 ns.
set extract_rules_corner {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

proc extract_rules {corner} {
  global extract_rules_corner
  set rules_corner [dict get $extract_rules_corner $corner]
  return [list $rules_corner \
    [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$rules_corner.calibre]]
}

# Via resistance
# The platform's technology LEF gives no cut resistance, so the kit's
# nominal values are set at every corner, as sign-off extracts them. The
# values stay in the session's technology, so a session that extracts
# writes no database after it.
proc set_cut_resistances {} {
  set nominal_lef [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
  set tech [ord::get_db_tech]
  set channel [open $nominal_lef]
  set layer ""
  set cuts 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [$layer getType] eq "CUT"} {
      $layer setResistance $ohms
      puts "cut [$layer getName]: $ohms ohm"
      incr cuts
    }
  }
  close $channel
  if {$cuts != 5} {
    error "$cuts cut resistances in $nominal_lef, expected 5"
  }
}

# Extracts the loaded database at one corner into spef. One extraction a
# session: each takes its own process corner.
proc extract_corner {corner spef} {
  lassign [extract_rules $corner] rules_corner rules
  if {![file exists $rules]} {
    error "no OpenRCX rules for $corner: $rules"
  }
  set_cut_resistances
  define_process_corner -ext_model_index 0 $rules_corner
  extract_parasitics -ext_model_file $rules
  file delete -force $spef
  write_spef $spef
  # write_spef reports a database without extracted wires in a message
  # alone and writes nothing.
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics written for $corner to $spef"
  }
  puts "extracted $corner with the $rules_corner rules into $spef"
}

# Runs flow/route_extract.tcl on a written stage database in one session
# for each corner, and returns the SPEF files as a dict by corner.
proc extract_stage {stage corners} {
  global build_dir
  set files [dict create]
  foreach corner $corners {
    set ::env(EXTRACT_STAGE) $stage
    set ::env(EXTRACT_CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -threads [thread_count] -exit flow/route_extract.tcl 2>@1} output]} {
      puts $output
      error "extraction of $stage at $corner failed"
    }
    dict set files $corner [file join $build_dir $stage.$corner.spef]
  }
  unset ::env(EXTRACT_STAGE) ::env(EXTRACT_CORNER)
  return $files
}

# Reads a stage's SPEF of each corner into the timer's scene of that corner.
proc read_stage_spefs {stage corners} {
  global build_dir
  foreach corner $corners {
    read_spef -corner $corner [file join $build_dir $stage.$corner.spef]
  }
}
