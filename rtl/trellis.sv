// ============================================================================
// trellis.sv : 16-state MLSE equalizer for the SB
// ============================================================================

module trellis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         taps_load,
  input  logic [109:0] taps,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [11:0]  in_i,
  input  logic [11:0]  in_q,
  output logic         soft_we,
  output logic [9:0]   soft_addr,
  output logic [7:0]   soft_data,
  output logic         done,
  output logic [3:0]   state,
  output logic [11:0]  metric
);

  // --------------------------------------------------------------------------
  // Matched filter and set-up
  // --------------------------------------------------------------------------

  logic             x_valid;
  logic             x_first;
  logic             x_last;
  logic [10:0]      x;
  logic [7:0][9:0]  constants;

  trellis_mf u_mf (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .taps_load (taps_load),
    .taps      (taps),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_i      (in_i),
    .in_q      (in_q),
    .x_valid   (x_valid),
    .x_first   (x_first),
    .x_last    (x_last),
    .x         (x),
    .constants (constants)
  );

  // --------------------------------------------------------------------------
  // ACS
  // --------------------------------------------------------------------------

  logic        surv_we;
  logic [7:0]  surv_addr;
  logic [31:0] surv_wdata;
  logic        end_valid;
  logic [3:0]  end_state;
  logic [11:0] end_metric;

  trellis_acs u_acs (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .x_valid    (x_valid),
    .x_first    (x_first),
    .x_last     (x_last),
    .x          (x),
    .constants  (constants),
    .surv_we    (surv_we),
    .surv_addr  (surv_addr),
    .surv_wdata (surv_wdata),
    .end_valid  (end_valid),
    .end_state  (end_state),
    .end_metric (end_metric)
  );

  // --------------------------------------------------------------------------
  // Survivor memory
  // --------------------------------------------------------------------------

  logic        surv_rd_en;
  logic [7:0]  surv_rd_addr;
  logic [31:0] surv_rd_data;

  sram_256x32 u_surv (
    .clk    (clk),
    .en0    (surv_we),
    .we0    (surv_we),
    .wmask0 (4'b0111),
    .addr0  (surv_addr),
    .wdata0 (surv_wdata),
    .rdata0 (),
    .en1    (surv_rd_en),
    .addr1  (surv_rd_addr),
    .rdata1 (surv_rd_data)
  );

  // --------------------------------------------------------------------------
  // Traceback
  // --------------------------------------------------------------------------

  trellis_traceback u_traceback (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .end_valid  (end_valid),
    .end_state  (end_state),
    .end_metric (end_metric),
    .rd_en      (surv_rd_en),
    .rd_addr    (surv_rd_addr),
    .rd_data    (surv_rd_data),
    .soft_we    (soft_we),
    .soft_addr  (soft_addr),
    .soft_data  (soft_data),
    .done       (done),
    .state      (state),
    .metric     (metric)
  );

endmodule
