// ============================================================================
// handoff_port.sv : two-beat state handoff stream
// ============================================================================

module handoff_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic [63:0]  handoff_data,
  output logic         handoff_valid,
  output logic         handoff_last,
  input  logic         handoff_ready
);

  logic        take;
  logic        advance;
  logic        finish;
  logic [63:0] hold_q;

  assign in_ready = !handoff_valid;
  assign take     = in_valid && !handoff_valid;
  assign advance  = handoff_valid && handoff_ready && !handoff_last;
  assign finish   = handoff_valid && handoff_ready && handoff_last;

  // --------------------------------------------------------------------------
  // Port flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      handoff_valid <= 1'b0;
      handoff_last  <= 1'b0;
    end else if (!rst_n) begin
      handoff_valid <= 1'b0;
      handoff_last  <= 1'b0;
    end else if (take) begin
      handoff_valid <= 1'b1;
      handoff_last  <= 1'b0;
    end else if (advance) begin
      handoff_last <= 1'b1;
    end else if (finish) begin
      handoff_valid <= 1'b0;
      handoff_last  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Beat registers
  // --------------------------------------------------------------------------

  logic [63:0] beat_d;

  assign beat_d = take ? in_data[63:0] : hold_q;

  load_bank #(
    .WIDTH (64)
  ) u_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (take || advance),
    .d       (beat_d),
    .q       (handoff_data)
  );

  load_bank #(
    .WIDTH (64)
  ) u_hold (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (take),
    .d       (in_data[127:64]),
    .q       (hold_q)
  );

endmodule
