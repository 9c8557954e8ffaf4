# ============================================================================
# renamed_trunk.tcl : trunk net that the SPEF does not annotate
# ============================================================================

# Writes CASE_TARGET, a copy of CASE_SOURCE in which the net driven by
# clk_trunk_0 carries another name, so that the stage's SPEF, written
# before, holds no parasitics for it and its load reads as its pins alone.
source [file join [file dirname [info script]] trunk_case.tcl]
$net rename "[$net getName]_unextracted"

write_db $::env(CASE_TARGET)
