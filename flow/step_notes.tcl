# ============================================================================
# step_notes.tcl : step times and counts of the routing stages
# ============================================================================

# Mode w starts the file and a appends to it.
proc notes_begin {file_name mode} {
  global report_dir notes_file step_start
  set notes_file [file join $report_dir $file_name]
  close [open $notes_file $mode]
  set step_start [clock seconds]
}

proc note {text} {
  global notes_file step_start
  set now [clock seconds]
  set line [format "%-48s %6d s" $text [expr {$now - $step_start}]]
  set step_start $now
  puts $line
  set channel [open $notes_file a]
  puts $channel $line
  close $channel
}
