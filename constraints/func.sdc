# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 12.820 [get_ports clk]

# The chip clock controller divides core_clk by two, with rising edges on
# alternate core_clk rising edges. Both clocks start at 0, so every path
# between them is timed as synchronous.
create_clock -name axi_clk -period 25.640 -waveform {0.000 12.820} [get_ports axi_clk]

create_clock -name sample_clk -period 76.920 [get_ports sample_clk]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock muxes pass axi_clk and sample_clk, and the reset
# synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]

# The timer does not cut a mux input by the constant on its select, so clk
# would reach the axi_clk and sample_clk registers as a second clock. Their
# clk inputs carry only the scan shift clock.
set_disable_timing -from A1 -to X [get_cells {u_axi_clk_mux.u_cell u_smp_clk_mux.u_cell}]

# Functional mode: scan flip-flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# 5% OCV early and late, and 7% aging on late cell delays (1.05 x 1.07)
set_timing_derate -early -cell_delay 0.950
set_timing_derate -early -net_delay  0.950
set_timing_derate -late  -cell_delay 1.1235
set_timing_derate -late  -net_delay  1.050

# SRAM views exist only at the typical corner, so they get a further 10%.
set sram_names {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}
set_timing_derate -early -cell_delay 0.855   [get_lib_cells $sram_names]
set_timing_derate -late  -cell_delay 1.23585 [get_lib_cells $sram_names]

# ----------------------------------------------------------------------------
# Drivers, loads and slew limits
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk axi_clk sample_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X [all_inputs -no_clocks]

set decoder_outputs [get_ports {handoff_data[*] handoff_valid handoff_last soft_data[*] soft_valid soft_last fn_ready}]
set other_outputs   [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq tb_qbit_strobe tb_slot_strobe tb_frame_strobe scan_out[*]}]
set_load 0.010 $decoder_outputs
set_load 0.025 $other_outputs

source constraints/max_transition.tcl

# ----------------------------------------------------------------------------
# Transceiver (sample_clk)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set sample_outside [at_mean_arrival sample_clk]
set rx_inputs      [get_ports {rx_i[*] rx_q[*] rx_valid}]
set_input_delay {*}$sample_outside -max 35.0 $rx_inputs
set_input_delay {*}$sample_outside -min 0.0  $rx_inputs

# ----------------------------------------------------------------------------
# AXI4-Lite (axi_clk)
# ----------------------------------------------------------------------------

set axi_outside [at_mean_arrival axi_clk]
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay  {*}$axi_outside -max 12.8 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0  $axi_inputs
set_output_delay {*}$axi_outside -max 12.8 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0  $axi_outputs

# ----------------------------------------------------------------------------
# Decoder and timebase ports (core_clk)
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {handoff_ready soft_ready fn_data[*] fn_valid tb_wake}]
set core_outputs [get_ports {handoff_data[*] handoff_valid handoff_last soft_data[*] soft_valid soft_last fn_ready tb_qbit_strobe tb_slot_strobe tb_frame_strobe}]
set_input_delay  {*}$core_outside -max 5.1 $core_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 5.1 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ----------------------------------------------------------------------------
# Scan ports (core_clk)
# ----------------------------------------------------------------------------

# The chains are idle in this mode, but scan_in reaches the scan inputs and
# each scan_out is a register output. They take the decoder ports' budget
# on core_clk, the tightest of the block's port budgets.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 5.1 $scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 5.1 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asserted at any time and released at the start of a period
# of its own clock. It reaches its reset synchronizers and the asynchronous
# clear of the port VALID and READY flip-flops. Recovery and removal of those
# flip-flops are not timed here. They load their reset value until the
# synchronized reset of their domain is released, so a release inside their
# window leaves them unchanged.
set_input_delay {*}$core_outside   0.0 [get_ports rst_n]
set_input_delay {*}$axi_outside    0.0 [get_ports axi_aresetn]
set_input_delay {*}$sample_outside 0.0 [get_ports sample_rst_n]

# The resets also feed synchronizers of the other clocks, and an assertion
# lands anywhere in a cycle, so each reset net is bounded to one core_clk
# period from its port instead of timed against a capture edge.
set_max_delay 12.820 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn sample_rst_n}]

# No hold or removal check on the reset ports, which are asserted at any
# time, and whose release the synchronizers and the flip-flops' reset loads
# make safe, as above.
set_false_path -hold -from [get_ports {rst_n axi_aresetn sample_rst_n}]

# ----------------------------------------------------------------------------
# Capture FIFO crossings (sample_clk and core_clk)
# ----------------------------------------------------------------------------

# Gray pointers cross to core_clk through two-flop synchronizers, and FIFO
# words are read only once their pointer has crossed. One core_clk period
# keeps the pointer bits within one capture edge of each other.
set_max_delay 12.820 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]

# No hold check between asynchronous clocks, as above.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]

# The read pointer crosses back to sample_clk the same way, and one core_clk
# period is shorter than its source period.
set_max_delay 12.820 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]

# No hold check between asynchronous clocks, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]
