# ============================================================================
# image.tcl : layout picture of a stage database
# ============================================================================

source flow/common.tcl

set stage $::env(IMAGE_STAGE)

if {[catch {
  read_db [file join $build_dir $stage.odb]

  # The grid would hide the cells, so supply nets are left out.
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize [file join $report_dir $stage.png]]
} message]} {
  puts "image: $message"
  exit 1
}
exit
