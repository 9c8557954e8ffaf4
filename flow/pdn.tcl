# ============================================================================
# pdn.tcl : power grid of met1 rails and met4 and met5 straps
# ============================================================================

source flow/common.tcl

read_stage_db 2_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^VPWR$}  -power
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VGND$}  -ground
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name Core -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The met5 straps are the block's supply pins. Straps stop at the notch's
# obstructions, so the notch carries no grid.
define_pdn_grid -name core -voltage_domains Core -pins met5

add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width [dict get $strap_met4 width] \
  -pitch [dict get $strap_met4 pitch] -offset [dict get $strap_met4 offset]
add_pdn_stripe -grid core -layer met5 -width [dict get $strap_met5 width] \
  -pitch [dict get $strap_met5 pitch] -offset [dict get $strap_met5 offset]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The met5 straps cross every SRAM and join its met4 supply ring.
define_pdn_grid -name macros -voltage_domains Core -macro -cells $sram_masters \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

write_stage_db 3_pdn
