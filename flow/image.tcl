# ============================================================================
# image.tcl : layout picture of a stage database
# ============================================================================

source flow/common.tcl

set stage $::env(IMAGE_STAGE)

if {[catch {
  read_db [file join $build_dir $stage.odb]

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  save_image -width 1600 [file normalize [file join $report_dir $stage.png]]
} message]} {
  puts "image: $message"
  exit 1
}
exit
