# ============================================================================
# macro_in_notch.tcl : settings with the neighbor table in the notch
# ============================================================================

# The neighbor table moves from the west edge into the notch.
set index [lsearch -exact $macro_plan nbr]
set macro_plan [lreplace $macro_plan $index [expr {$index + 7}] \
  nbr sky130_sram_1kbyte_1rw1r_32x256_8 *u_seq* east 900 notch 200 MX]
