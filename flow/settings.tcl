# ============================================================================
# settings.tcl : flow settings by stage
# ============================================================================

set design_name serang_acq

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set kit_cell_dir  [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd]
set kit_tech_lef  [file join $::env(FLOW_HOME) platforms sky130hd lef sky130_fd_sc_hd.tlef]
set kit_cell_lef  [file join $::env(FLOW_HOME) platforms sky130hd lef sky130_fd_sc_hd_merged.lef]
set kit_rc_script [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]

set corner_libs [dict create \
  ss_100C_1v60 [file join $kit_cell_dir lib sky130_fd_sc_hd__ss_100C_1v60.lib] \
  tt_025C_1v80 [file join $kit_cell_dir lib sky130_fd_sc_hd__tt_025C_1v80.lib] \
  ff_n40C_1v95 [file join $kit_cell_dir lib sky130_fd_sc_hd__ff_n40C_1v95.lib]]
set flow_corners {ss_100C_1v60 ff_n40C_1v95}

# Run-time copies of the SRAM views (flow/kit_views.tcl), typical only
set kit_dir      build/kit
set sram_masters {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
}

set dont_use_cells {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__sdfrbp_*
  sky130_fd_sc_hd__sdfsbp_*
  sky130_fd_sc_hd__sdfxbp_*
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_delay_target_ps 7000

# The derotator's CORDIC stages chain two 18-bit adders each, with the
# rotation directions and the gain in carry-save form beside them.
set synth_fast_units     {derotator}
set synth_fast_target_ps 3000

# Clock and delay cells are left to the clock tree and hold repair.
set synth_dont_use {
  sky130_fd_sc_hd__clkbuf_*
  sky130_fd_sc_hd__clkinv*
  sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
}
set tie_cell              {sky130_fd_sc_hd__conb_1 HI LO}
set synth_buffer          {sky130_fd_sc_hd__buf_2 A X}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cells and macros fill 46% of the L. The bounding box is 1.5:1 and the
# northeast quarter is the notch, so the L is 0.75 of the box.
set utilization      0.46
set aspect_ratio     1.5
set notch_fraction   0.25

# Outline of the core in um, fixed at RTL freeze from the netlist of commit
# 99c4912, whose cells and macros fill 45.99% of the L
set core_size        {3321.20 2214.08}
set cell_area_um2    {}
set die_margin       {10.12 10.88}
set site_width       0.46
set row_height       2.72

# Macro rules
set macro_spacing    60.0
set macro_edge       40.0
set macro_halo       10.0
set channel_limit    100.0
set macro_orients    {R0 MX}

# Macro placement in um from the core's southwest corner. Each macro keeps its
# distance to the edges that it faces: west and south as given, east as
# distance from the east edge, north from the north edge, notch from the
# notch's south edge (y = H / 2).
#   role  master                             instance  x-anchor  x  y-anchor  y  orient
set macro_plan {
  cap0 sky130_sram_2kbyte_1rw1r_32x512_8 *u_capture* west   40 south   40 R0
  cap1 sky130_sram_2kbyte_1rw1r_32x512_8 *u_capture* west  785 south   40 R0
  cap2 sky130_sram_2kbyte_1rw1r_32x512_8 *u_capture* west 1530 south   40 R0
  cap3 sky130_sram_2kbyte_1rw1r_32x512_8 *u_capture* west   40 north  457 MX
  cap4 sky130_sram_2kbyte_1rw1r_32x512_8 *u_capture* west  785 north  457 MX
  surv sky130_sram_1kbyte_1rw1r_32x256_8 *u_trellis* east  540 south   40 R0
  soft sky130_sram_1kbyte_1rw1r_8x1024_8 *u_soft*    east  540 notch -500 R0
  nbr  sky130_sram_1kbyte_1rw1r_32x256_8 *u_seq*     west   40 notch    0 MX
}

# Pins by edge. West and south pins go into the gaps between macros named
# below; notch pins start at an offset along their edge.
set pin_layer_horizontal_edge met2
set pin_layer_vertical_edge   met3
set pin_groups {
  west       {rx_i[*] rx_q[*] rx_valid sample_clk sample_rst_n}    {cap0 nbr}
  south      {s_axi_* irq axi_clk axi_aresetn}                     {cap2 surv}
  south      {rst_n test_mode scan_en}                             {cap1 cap2}
  south      {tb_* scan_in[*] scan_out[*]}                         {cap0 cap1}
  notch_west {handoff_*}                                           {100}
  notch_south {clk}                                                {20}
  notch_south {soft_* fn_*}                                        {150}
}
set notch_pin_pitch 2.76

# Clock root in um from the core's southwest corner, with a keep-out for the
# root drivers (width, height). It lies south of the hub's read select and
# broadcast, where the repair routes of runs 09 and 11 did not converge,
# within one trunk segment of the clk pin and two of each clock multiplexer.
# At (1450, 700) the net from clk_trunk_0 to the seven root drivers ran
# 628 um and reached 0.207 pF on run 15's extraction with the kit's
# maximum rules; at (1500, 790) the tree stage plans it at 552 um of half
# perimeter and 0.192 pF (clock tree document, section 2.1).
set clock_root         {1500 790}
set clock_root_keepout {120 22}

# Taps every 14 um keep each cell within 7 um of a tap, under the kit's 15 um.
set tap_cell      sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_cell   sky130_fd_sc_hd__decap_3
set tap_distance  14

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net  vccd1
set ground_net vssd1
set rail_width 0.48
set strap_met4 {width 1.60 pitch 27.14 offset 13.57}
set strap_met5 {width 1.60 pitch 27.20 offset 13.60}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers      met1-met4
set clock_layers       met3-met5
set place_density      0.60
set place_pad_global   0
set place_pad_detail   0
set setup_margin       0.0
set timing_driven      1
