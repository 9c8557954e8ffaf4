# ============================================================================
# max_transition.tcl : slew limits tightened from the installed kit
# ============================================================================

# The kit's own limit is read from its slow Liberty each time the constraints
# are read, and the specification's limits apply only where they are tighter.
set kit_liberty [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]
set kit_max_transition ""
set liberty_channel [open $kit_liberty]
while {[gets $liberty_channel liberty_line] >= 0} {
  if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)} $liberty_line -> kit_max_transition]} {
    break
  }
}
close $liberty_channel
if {$kit_max_transition eq ""} {
  error "no default_max_transition in $kit_liberty"
}

set data_max_transition  [expr {min($kit_max_transition, 0.90)}]
set clock_max_transition [expr {min($kit_max_transition, 0.45)}]

set_max_transition $data_max_transition [current_design]
set_max_transition -clock_path $clock_max_transition [all_clocks]
