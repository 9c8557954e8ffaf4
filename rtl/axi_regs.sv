// ============================================================================
// axi_regs.sv : register file, read decode and interrupt
// ============================================================================

module axi_regs
  import serang_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // access from the slave
  input  logic                 wr_en,
  input  logic [5:0]           wr_word,
  input  logic [31:0]          wr_data,
  input  logic [5:0]           rd_word,
  output logic                 rd_hit,
  output logic [31:0]          rd_data,

  // sequencer
  output logic [REG_CFG_W-1:0] cfg,
  output logic                 cmd_toggle,
  output logic [3:0]           cmd_code,
  input  logic [REG_STS_W-1:0] status,
  input  logic [2:0]           evt_toggle,
  output logic                 irq
);

  // --------------------------------------------------------------------------
  // Addresses and reset values
  // --------------------------------------------------------------------------

  localparam logic [5:0] A_ID         = 6'h00;
  localparam logic [5:0] A_CONTROL    = 6'h01;
  localparam logic [5:0] A_COMMAND    = 6'h02;
  localparam logic [5:0] A_STATUS     = 6'h03;
  localparam logic [5:0] A_INT_STATUS = 6'h04;
  localparam logic [5:0] A_INT_ENABLE = 6'h05;
  localparam logic [5:0] A_SETTINGS   = 6'h06;
  localparam logic [5:0] A_FB_FREQ    = 6'h08;
  localparam logic [5:0] A_FB_POS     = 6'h09;
  localparam logic [5:0] A_FREEZE     = 6'h0a;
  localparam logic [5:0] A_SB_POS     = 6'h0c;
  localparam logic [5:0] A_SB_METRIC  = 6'h0d;
  localparam logic [5:0] A_TAP0       = 6'h0e;
  localparam logic [5:0] A_TAP4       = 6'h12;
  localparam logic [5:0] A_EQ_RESULT  = 6'h13;
  localparam logic [5:0] A_FN_RESULT  = 6'h14;
  localparam logic [5:0] A_SB_QBIT    = 6'h15;

  localparam logic [15:0] MAGIC    = 16'h5341;
  localparam logic [7:0]  REVISION = 8'h01;

  // FN_TIMEOUT 4, SB_FRAMES 1, FB_TRIES 12, FB_THRESH 0x40
  localparam logic [27:0] SETTINGS_RESET = {8'd4, 4'd1, 8'd12, 8'h40};

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------

  logic [7:0]  control_q;
  logic [27:0] settings_q;
  logic [2:0]  int_enable_q;
  logic [2:0]  int_status_q;
  logic        armed_q;
  logic [2:0]  evt_seen_q;
  logic [2:0]  evt_new;
  logic [2:0]  clear;
  logic        core_ready;

  load_bank #(.WIDTH (8)) u_control (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (wr_en && (wr_word == A_CONTROL)),
    .d    (wr_data[7:0]),
    .q    (control_q)
  );

  load_bank #(.WIDTH (28), .RESET (SETTINGS_RESET)) u_settings (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (wr_en && (wr_word == A_SETTINGS)),
    .d    ({wr_data[31:24], wr_data[19:0]}),
    .q    (settings_q)
  );

  load_bank #(.WIDTH (3)) u_int_enable (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (wr_en && (wr_word == A_INT_ENABLE)),
    .d    (wr_data[2:0]),
    .q    (int_enable_q)
  );

  load_bank #(.WIDTH (4)) u_cmd_code (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (wr_en && (wr_word == A_COMMAND)),
    .d    (wr_data[3:0]),
    .q    (cmd_code)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_toggle <= 1'b0;
    end else if (wr_en && (wr_word == A_COMMAND)) begin
      cmd_toggle <= !cmd_toggle;
    end
  end

  assign cfg = {settings_q, control_q};

  // --------------------------------------------------------------------------
  // Events and interrupt
  // --------------------------------------------------------------------------

  // The copy loads without an event in the first cycle and while the core is in reset.
  assign core_ready = status[ST_CORE_READY];
  assign evt_new    = (armed_q && core_ready) ? (evt_toggle ^ evt_seen_q) : 3'd0;
  assign clear      = (wr_en && (wr_word == A_INT_STATUS)) ? wr_data[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q      <= 1'b0;
      evt_seen_q   <= '0;
      int_status_q <= '0;
      irq          <= 1'b0;
    end else begin
      armed_q      <= 1'b1;
      evt_seen_q   <= evt_toggle;
      int_status_q <= (int_status_q & ~clear) | evt_new;
      irq          <= |(int_status_q & int_enable_q);
    end
  end

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------

  logic [109:0] taps;
  logic [21:0]  tap;
  logic [2:0]   tap_index;

  assign taps      = status[STS_TAPS +: 110];
  assign tap_index = 3'(rd_word - A_TAP0);
  assign tap       = taps[22*tap_index +: 22];

  always_comb begin
    rd_hit  = 1'b1;
    rd_data = '0;
    case (rd_word)
      A_ID:         rd_data = {MAGIC, REVISION, status[STS_LAGS +: 8]};
      A_CONTROL:    rd_data = {24'd0, control_q};
      A_COMMAND:    rd_data = '0;
      A_STATUS:     rd_data = {4'd0, status[STS_WORD +: 28]};
      A_INT_STATUS: rd_data = {29'd0, int_status_q};
      A_INT_ENABLE: rd_data = {29'd0, int_enable_q};
      A_SETTINGS:   rd_data = {settings_q[27:20], 4'd0, settings_q[19:0]};
      A_FB_FREQ:    rd_data = {{8{status[STS_FB_FREQ + 23]}}, status[STS_FB_FREQ +: 24]};
      A_FB_POS:     rd_data = {status[STS_FB_METRIC +: 16], 4'd0, status[STS_FB_POS +: 12]};
      A_FREEZE:     rd_data = {8'd0, status[STS_FREEZE +: 24]};
      A_SB_POS:     rd_data = {14'd0, status[STS_SB_FRAC +: 6], status[STS_SB_POS +: 12]};
      A_SB_METRIC:  rd_data = status[STS_SB_METRIC +: 32];
      A_EQ_RESULT:  rd_data = {4'd0, status[STS_EQ_METRIC +: 12], 12'd0, status[STS_EQ_STATE +: 4]};
      A_FN_RESULT:  rd_data = {status[STS_FN_FRAMES +: 8], 5'd0, status[STS_FN +: 19]};
      A_SB_QBIT:    rd_data = {19'd0, status[STS_SB_QBIT +: 13]};
      default: begin
        if ((rd_word >= A_TAP0) && (rd_word <= A_TAP4)) begin
          rd_data = {{5{tap[21]}}, tap[21:11], {5{tap[10]}}, tap[10:0]};
        end else begin
          rd_hit = 1'b0;
        end
      end
    endcase
  end

endmodule
