// ============================================================================
// serang_acq.sv : GSM wake-up reacquisition engine, top level
// ============================================================================

module serang_acq
  import serang_pkg::*;
#(
  parameter int LAGS = 29
) (
  // core clock, reset and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // transceiver
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,

  // AXI4-Lite
  input  logic        axi_clk,
  input  logic        axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // timebase
  input  logic        tb_wake,
  output logic        tb_qbit_strobe,
  output logic        tb_slot_strobe,
  output logic        tb_frame_strobe,

  // state handoff
  output logic [63:0] handoff_data,
  output logic        handoff_valid,
  output logic        handoff_last,
  input  logic        handoff_ready,

  // soft bits
  output logic [7:0]  soft_data,
  output logic        soft_valid,
  output logic        soft_last,
  input  logic        soft_ready,

  // frame-number return
  input  logic [18:0] fn_data,
  input  logic        fn_valid,
  output logic        fn_ready
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic axi_clk_int;
  logic smp_clk;

  // Scan shift runs every domain from clk.
  clock_mux u_axi_clk_mux (
    .clk0    (axi_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (axi_clk_int)
  );

  clock_mux u_smp_clk_mux (
    .clk0    (sample_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (smp_clk)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic core_srst_n;
  logic axi_rst_n;
  logic smp_rst_n;
  logic smp_crst_n;

  reset_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Sample reset seen in the core domain, for the FIFO read side.
  reset_sync u_core_srst (
    .clk       (clk),
    .rst_in_n  (sample_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_srst_n)
  );

  reset_sync u_axi_rst (
    .clk       (axi_clk_int),
    .rst_in_n  (axi_aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  reset_sync u_smp_rst (
    .clk       (smp_clk),
    .rst_in_n  (sample_rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  // Core reset seen in the sample domain, for the FIFO write side.
  reset_sync u_smp_crst (
    .clk       (smp_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_crst_n)
  );

  // --------------------------------------------------------------------------
  // Scan ports
  // --------------------------------------------------------------------------

  // Chains are stitched after placement.
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic        ring_run;
  logic        ring_start;
  logic [11:0] ring_wr_addr;
  logic [23:0] ring_count;
  logic        ring_broken;
  logic        rd_en;
  logic [11:0] rd_addr;
  logic [11:0] rd_index;
  logic [4:0]   cap_hit;
  logic [119:0] cap_data;

  capture u_capture (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .srst_n      (core_srst_n),
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .smp_crst_n  (smp_crst_n),
    .scan_en     (scan_en),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_valid    (rx_valid),
    .ring_run    (ring_run),
    .ring_start  (ring_start),
    .wr_addr     (ring_wr_addr),
    .wr_count    (ring_count),
    .broken      (ring_broken),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_hit      (cap_hit),
    .rd_data     (cap_data)
  );

  // --------------------------------------------------------------------------
  // Derotator
  // --------------------------------------------------------------------------

  logic [23:0] nco_freq;
  logic        rot_valid;
  logic [11:0] rot_i;
  logic [11:0] rot_q;

  derotator u_derotator (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .idx_valid (rd_en),
    .idx       (rd_index),
    .freq      (nco_freq),
    .in_hit    (cap_hit),
    .in_data   (cap_data),
    .out_valid (rot_valid),
    .out_i     (rot_i),
    .out_q     (rot_q)
  );

  // --------------------------------------------------------------------------
  // FB detector
  // --------------------------------------------------------------------------

  logic        fb_in_valid;
  logic        fb_in_first;
  logic        fb_in_next;
  logic        fb_in_last;
  logic [7:0]  fb_threshold;
  logic        fb_done;
  logic        fb_found;
  logic [11:0] fb_pos;
  logic        fb_prior;
  logic [23:0] fb_freq;
  logic [15:0] fb_metric;

  fb_detector u_fb (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .threshold (fb_threshold),
    .in_valid  (fb_in_valid),
    .in_first  (fb_in_first),
    .in_next   (fb_in_next),
    .in_last   (fb_in_last),
    .in_i      (rot_i),
    .in_q      (rot_q),
    .done      (fb_done),
    .found     (fb_found),
    .pos       (fb_pos),
    .prior     (fb_prior),
    .freq      (fb_freq),
    .metric    (fb_metric)
  );

  // --------------------------------------------------------------------------
  // Correlator bank
  // --------------------------------------------------------------------------

  logic         corr_tsc_mode;
  logic [2:0]   corr_tsc;
  logic         corr_in_valid;
  logic         corr_search_first;
  logic         corr_search_last;
  logic         corr_pass_first;
  logic         corr_pass_last;
  logic         peak_valid;
  logic [11:0]  peak_pos;
  logic [5:0]   peak_frac;
  logic [109:0] peak_taps;
  logic [31:0]  peak_metric;

  corr_bank #(
    .LAGS (LAGS)
  ) u_corr (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tsc_mode     (corr_tsc_mode),
    .tsc          (corr_tsc),
    .in_valid     (corr_in_valid),
    .search_first (corr_search_first),
    .search_last  (corr_search_last),
    .pass_first   (corr_pass_first),
    .pass_last    (corr_pass_last),
    .in_i         (rot_i),
    .in_q         (rot_q),
    .peak_valid   (peak_valid),
    .peak_pos     (peak_pos),
    .peak_frac    (peak_frac),
    .peak_taps    (peak_taps),
    .peak_metric  (peak_metric)
  );

  // --------------------------------------------------------------------------
  // Trellis equalizer
  // --------------------------------------------------------------------------

  logic         eq_taps_load;
  logic [109:0] eq_taps;
  logic         eq_in_valid;
  logic         eq_in_first;
  logic         eq_in_last;
  logic         eq_done;
  logic [3:0]   eq_state;
  logic [11:0]  eq_metric;
  logic         soft_we;
  logic [9:0]   soft_waddr;
  logic [7:0]   soft_wdata;

  trellis u_trellis (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .taps_load  (eq_taps_load),
    .taps       (eq_taps),
    .in_valid   (eq_in_valid),
    .in_first   (eq_in_first),
    .in_last    (eq_in_last),
    .in_i       (rot_i),
    .in_q       (rot_q),
    .soft_we    (soft_we),
    .soft_addr  (soft_waddr),
    .soft_data  (soft_wdata),
    .done       (eq_done),
    .state      (eq_state),
    .metric     (eq_metric)
  );

  // --------------------------------------------------------------------------
  // Soft-decision buffer and soft-bit port
  // --------------------------------------------------------------------------

  logic       soft_start;
  logic [9:0] soft_count;
  logic       soft_done;
  logic       soft_rd_en;
  logic [9:0] soft_raddr;
  logic [7:0] soft_rdata;
  logic       soft_bank_q;

  // The buffer holds two bursts in its halves. The port streams the half that
  // it took at its last start, the trellis writes the other, and the port takes
  // that one at its next start, so a burst held in the port is never overwritten.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_bank_q <= 1'b0;
    end else if (soft_start && soft_done) begin
      soft_bank_q <= !soft_bank_q;
    end
  end

  sram_1024x8 u_soft_mem (
    .clk    (clk),
    .en0    (soft_we),
    .we0    (soft_we),
    .addr0  ({!soft_bank_q, soft_waddr[8:0]}),
    .wdata0 (soft_wdata),
    .rdata0 (),
    .en1    (soft_rd_en),
    .addr1  ({soft_bank_q, soft_raddr[8:0]}),
    .rdata1 (soft_rdata)
  );

  soft_port u_soft_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (rst_n),
    .start      (soft_start),
    .count      (soft_count),
    .done       (soft_done),
    .rd_en      (soft_rd_en),
    .rd_addr    (soft_raddr),
    .rd_data    (soft_rdata),
    .soft_data  (soft_data),
    .soft_valid (soft_valid),
    .soft_last  (soft_last),
    .soft_ready (soft_ready)
  );

  // --------------------------------------------------------------------------
  // Handoff and frame-number ports
  // --------------------------------------------------------------------------

  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_ready;
  logic         fnr_valid;
  logic [18:0]  fnr_data;

  handoff_port u_handoff (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .in_valid      (rec_valid),
    .in_data       (rec_data),
    .in_ready      (rec_ready),
    .handoff_data  (handoff_data),
    .handoff_valid (handoff_valid),
    .handoff_last  (handoff_last),
    .handoff_ready (handoff_ready)
  );

  fn_port u_fn (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (rst_n),
    .fn_data    (fn_data),
    .fn_valid   (fn_valid),
    .fn_ready   (fn_ready),
    .out_valid  (fnr_valid),
    .out_data   (fnr_data)
  );

  // --------------------------------------------------------------------------
  // Timebase
  // --------------------------------------------------------------------------

  logic        tb_wake_pulse;
  logic        tb_fn_load;
  logic [18:0] tb_fn_value;
  logic [7:0]  tb_fn_frames;
  logic        tb_adjust;
  logic [11:0] tb_adjust_qbits;
  logic [9:0]  tb_qbit;
  logic [2:0]  tb_slot;
  logic [10:0] tb_t1;
  logic [4:0]  tb_t2;
  logic [5:0]  tb_t3;
  logic        tb_frame_tick;

  timebase u_timebase (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wake_in      (tb_wake),
    .wake         (tb_wake_pulse),
    .fn_load      (tb_fn_load),
    .fn_value     (tb_fn_value),
    .fn_frames    (tb_fn_frames),
    .adjust       (tb_adjust),
    .adjust_qbits (tb_adjust_qbits),
    .qbit         (tb_qbit),
    .slot         (tb_slot),
    .t1           (tb_t1),
    .t2           (tb_t2),
    .t3           (tb_t3),
    .frame_tick   (tb_frame_tick),
    .qbit_strobe  (tb_qbit_strobe),
    .slot_strobe  (tb_slot_strobe),
    .frame_strobe (tb_frame_strobe)
  );

  // --------------------------------------------------------------------------
  // Registers (axi_clk) and sequencer (core_clk)
  // --------------------------------------------------------------------------

  // Synchronous divide-by-two: the register interface is timed, not synchronized.
  logic [REG_CFG_W-1:0] reg_cfg;
  logic                 reg_cmd_toggle;
  logic [3:0]           reg_cmd_code;
  logic                 nbr_req_toggle;
  logic                 nbr_req_write;
  logic [7:0]           nbr_req_addr;
  logic [31:0]          nbr_req_wdata;
  logic                 nbr_ack_toggle;
  logic [31:0]          nbr_ack_rdata;
  logic [REG_STS_W-1:0] reg_status;
  logic [2:0]           evt_toggle;

  axi_slave u_axi (
    .clk            (axi_clk_int),
    .rst_n          (axi_rst_n),
    .port_rst_n     (axi_aresetn),
    .scan_en        (scan_en),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .irq            (irq),
    .cfg            (reg_cfg),
    .cmd_toggle     (reg_cmd_toggle),
    .cmd_code       (reg_cmd_code),
    .nbr_req_toggle (nbr_req_toggle),
    .nbr_req_write  (nbr_req_write),
    .nbr_req_addr   (nbr_req_addr),
    .nbr_req_wdata  (nbr_req_wdata),
    .nbr_ack_toggle (nbr_ack_toggle),
    .nbr_ack_rdata  (nbr_ack_rdata),
    .status         (reg_status),
    .evt_toggle     (evt_toggle)
  );

  sequencer #(
    .LAGS (LAGS)
  ) u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg               (reg_cfg),
    .cmd_toggle        (reg_cmd_toggle),
    .cmd_code          (reg_cmd_code),
    .nbr_req_toggle    (nbr_req_toggle),
    .nbr_req_write     (nbr_req_write),
    .nbr_req_addr      (nbr_req_addr),
    .nbr_req_wdata     (nbr_req_wdata),
    .nbr_ack_toggle    (nbr_ack_toggle),
    .nbr_ack_rdata     (nbr_ack_rdata),
    .status            (reg_status),
    .evt_toggle        (evt_toggle),
    .wake              (tb_wake_pulse),
    .ring_run          (ring_run),
    .ring_start        (ring_start),
    .ring_wr_addr      (ring_wr_addr),
    .ring_count        (ring_count),
    .ring_broken       (ring_broken),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_index          (rd_index),
    .nco_freq          (nco_freq),
    .rot_valid         (rot_valid),
    .fb_in_valid       (fb_in_valid),
    .fb_in_first       (fb_in_first),
    .fb_in_next        (fb_in_next),
    .fb_in_last        (fb_in_last),
    .fb_threshold      (fb_threshold),
    .fb_done           (fb_done),
    .fb_found          (fb_found),
    .fb_pos            (fb_pos),
    .fb_prior          (fb_prior),
    .fb_freq           (fb_freq),
    .fb_metric         (fb_metric),
    .corr_tsc_mode     (corr_tsc_mode),
    .corr_tsc          (corr_tsc),
    .corr_in_valid     (corr_in_valid),
    .corr_search_first (corr_search_first),
    .corr_search_last  (corr_search_last),
    .corr_pass_first   (corr_pass_first),
    .corr_pass_last    (corr_pass_last),
    .peak_valid        (peak_valid),
    .peak_pos          (peak_pos),
    .peak_frac         (peak_frac),
    .peak_taps         (peak_taps),
    .peak_metric       (peak_metric),
    .eq_taps_load      (eq_taps_load),
    .eq_taps           (eq_taps),
    .eq_in_valid       (eq_in_valid),
    .eq_in_first       (eq_in_first),
    .eq_in_last        (eq_in_last),
    .eq_done           (eq_done),
    .eq_state          (eq_state),
    .eq_metric         (eq_metric),
    .soft_start        (soft_start),
    .soft_count        (soft_count),
    .soft_done         (soft_done),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_ready         (rec_ready),
    .fn_valid          (fnr_valid),
    .fn_data           (fnr_data),
    .tb_fn_load        (tb_fn_load),
    .tb_fn_value       (tb_fn_value),
    .tb_fn_frames      (tb_fn_frames),
    .tb_adjust         (tb_adjust),
    .tb_adjust_qbits   (tb_adjust_qbits),
    .tb_qbit           (tb_qbit),
    .tb_slot           (tb_slot),
    .tb_t1             (tb_t1),
    .tb_t2             (tb_t2),
    .tb_t3             (tb_t3),
    .tb_frame_tick     (tb_frame_tick)
  );

endmodule
