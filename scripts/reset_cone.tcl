# ============================================================================
# reset_cone.tcl : leaves of the reset ports' cones in func
# ============================================================================

# Run by openroad from the project's root, with BUILD_DIR and CHECK_STAGE
# (default 9_final). The bound on the reset ports and its hold false path
# end at every leaf of each port's cone, an antenna diode's input included,
# so the sign-off record's count of excepted endpoints moves with the
# diodes on these nets. A gate whose output the func case analysis holds
# constant ends the cone.

source flow/common.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "9_final"}]
read_corners ss_100C_1v60
read_db [file join $build_dir $stage.odb]
set ::clock_tree_built 1
read_mode func

proc plain_name {name} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}

set block [ord::get_db_block]
puts [format "%-14s %8s %10s %7s %6s" port leaves registers diodes held]
foreach port {rst_n axi_aresetn sample_rst_n} {
  set queue     [list [[$block findBTerm $port] getNet]]
  set seen      [dict create]
  set registers 0
  set diodes    0
  set held      0
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } elseif {[$master isBlock] || [regexp {__(s?e?df|s?dl[^y])} [$master getName]]} {
        incr registers
      } else {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set pin [sta::find_pin [plain_name "[$inst getName]/[[$output getMTerm] getName]"]]
          if {$pin eq "NULL" || $pin eq ""} {
            error "pin not found in the timer: [$inst getName]/[[$output getMTerm] getName]"
          }
          if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr held
          } else {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  puts [format "%-14s %8d %10d %7d %6d" $port [expr {$registers + $diodes + $held}] $registers $diodes $held]
}

# The timer's view of the same bound: the pins at which the paths from each
# port end in func. The walk above goes on through a gate whose input the
# case analysis disables without holding its output (on run 18's final
# database _061919_, beyond which axi_aresetn has 199 leaves against 7
# ends), so the record's count of excepted endpoints follows these ends:
# 2 x (53 + 42) = 190 on run 18's, with 42 diode inputs among them.
puts ""
puts [format "%-14s %8s %7s  %s" port ends diodes "other ends"]
foreach port {rst_n axi_aresetn sample_rst_n} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set names [lsort -unique [lmap path $paths {get_full_name [$path pin]}]]
  set diode_ends [llength [lsearch -all $names ANTENNA*]]
  puts [format "%-14s %8d %7d  %s" $port [llength $names] $diode_ends [join [lsearch -all -inline -not $names ANTENNA*] " "]]
}
