# ============================================================================
# image.tcl : layout picture of a stage database
# ============================================================================

source flow/common.tcl

set stage $::env(IMAGE_STAGE)
read_db [file join $build_dir $stage.odb]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Pins/*" visible true

save_image -width 1600 [file join $report_dir $stage.png]
exit
