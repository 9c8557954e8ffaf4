# ============================================================================
# route_extract.tcl : extraction of the routed database for its repair
# ============================================================================

source flow/common.tcl

# EXTRACT_STAGE names another routed database, which the repair stage
# extracts when it keeps one without its own extraction.
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "8_0_route"}]
read_stage_db $stage

# OpenRCX orders every net's wires as it extracts them, and a detailed
# router that later reads such wires stops with DRT-1010 on segments that
# now join at a wire extension (76 nets in run 09). The repair stage
# therefore reads this session's SPEF and never extracts its own database.
source flow/net_names.tcl
puts "nets renamed: [rename_instance_nets]"
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms sky130hd rcx_patterns.rules]
write_spef [file join $build_dir $stage.spef]
