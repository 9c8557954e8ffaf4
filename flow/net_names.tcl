# ============================================================================
# net_names.tcl : nets that carry an instance's name take a suffix
# ============================================================================

# The clock tree names each buffer's output net after the buffer. Verilog
# keeps one name space for nets and instances, and a SPEF node NET:N of such
# a net reads as a pin of the instance of the same name (STA-1652), which
# drops part of the net's parasitics. Those nets take the suffix _clk.
# Returns the number of nets renamed.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_clk
      incr renamed
    }
  }
  return $renamed
}
