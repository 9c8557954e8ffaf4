# ============================================================================
# view_spef.tcl : parasitics of the final database at one corner
# ============================================================================

source flow/common.tcl

# VIEW_CORNER names the corner, whose kit rules the extraction takes
# (flow/extract.tcl).
source flow/extract.tcl
set corner $::env(VIEW_CORNER)
read_db [file join $build_dir 9_final.odb]

set views_dir [file join $build_dir views]
file mkdir $views_dir
extract_corner $corner [file join $views_dir ${design_name}_$corner.spef]
