# ============================================================================
# kit_views.tcl : run-time copies of the SRAM views
# ============================================================================

# Usage: tclsh flow/kit_views.tcl OUTPUT_DIR

set output_dir [lindex $argv 0]
set sram_dir   [file join $::env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set srams {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
}

file mkdir $output_dir
set removed_file [open [file join $output_dir removed_limits.txt] w]

foreach sram $srams {

  # Liberty without the 0.04 ns pin limit
  # The address and mask pins carry max_transition 0.04, which no kit cell
  # can drive, so repair would stop on them. The copy drops that line only,
  # and the SDC's own limit then holds those pins.
  set input  [open [file join $sram_dir lib ${sram}_TT_1p8V_25C.lib]]
  set output [open [file join $output_dir ${sram}_TT_1p8V_25C.lib] w]
  set bus ""
  while {[gets $input line] >= 0} {
    regexp {^\s*(bus|pin)\s*\(\s*([A-Za-z0-9_]+)\s*\)} $line -> kind bus
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      puts $removed_file "$sram $bus"
      continue
    }
    puts $output $line
  }
  close $input
  close $output

  # LEF with gate area on inputs
  # The kit LEF has no antenna values, so nets into the macro would escape
  # antenna repair. Each input pin gets the gate area of a small cell input.
  set input  [open [file join $sram_dir lef ${sram}.lef]]
  set output [open [file join $output_dir ${sram}.lef] w]
  while {[gets $input line] >= 0} {
    puts $output $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      puts $output "      ANTENNAGATEAREA 0.06 ;"
    }
  }
  close $input
  close $output
}

close $removed_file
