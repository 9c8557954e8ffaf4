# ============================================================================
# route_extract.tcl : extraction of a routed database at one corner
# ============================================================================

source flow/common.tcl
source flow/extract.tcl

# EXTRACT_STAGE names the routed database (default 8_0_route) and
# EXTRACT_CORNER the corner, whose kit rules the extraction takes
# (flow/extract.tcl). The SPEF goes to STAGE.CORNER.spef.
set stage  [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "8_0_route"}]
set corner $::env(EXTRACT_CORNER)
read_db [file join $build_dir $stage.odb]

# OpenRCX orders every net's wires as it extracts them, and a detailed
# router that later reads such wires stops with DRT-1010 on segments that
# now join at a wire extension (76 nets in run 09). The stages that route
# after an extraction therefore read this session's SPEF and never extract
# their own database; this session writes no database.
source flow/net_names.tcl
puts "nets renamed: [rename_instance_nets]"
extract_corner $corner [file join $build_dir $stage.$corner.spef]
