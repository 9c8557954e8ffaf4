// ============================================================================
// corr_lag.sv : one complex correlator lag
// ============================================================================

module corr_lag (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        tsc_mode,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        ref_valid,
  input  logic        ref_first,
  input  logic [1:0]  ref_code,
  output logic [18:0] acc_i,
  output logic [18:0] acc_q
);

  // --------------------------------------------------------------------------
  // Swap and sign of the sample
  // --------------------------------------------------------------------------

  logic [11:0] source_i;
  logic [11:0] source_q;
  logic        negate_i;
  logic        negate_q;
  logic [18:0] term_i;
  logic [18:0] term_q;

  assign source_i = ref_code[0] ? in_q : in_i;
  assign source_q = ref_code[0] ? in_i : in_q;
  assign negate_i = ref_code[1];
  assign negate_q = ref_code[1] ^ ref_code[0];
  assign term_i   = {{7{source_i[11]}}, source_i} ^ {19{negate_i}};
  assign term_q   = {{7{source_q[11]}}, source_q} ^ {19{negate_q}};

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------

  // The first symbol loads the rounding constant of the energy scaling.
  logic [18:0] preload;
  logic [18:0] base_i;
  logic [18:0] base_q;
  logic [19:0] sum_i;
  logic [19:0] sum_q;

  assign preload = tsc_mode ? 19'd32 : 19'd64;
  assign base_i  = ref_first ? preload : acc_i;
  assign base_q  = ref_first ? preload : acc_q;

  // The low bit carries the +1 of the two's complement negation.
  assign sum_i = {base_i, 1'b1} + {term_i, negate_i};
  assign sum_q = {base_q, 1'b1} + {term_q, negate_q};

  logic gclk_i;
  logic gclk_q;

  clock_gate u_gate_i (
    .clk         (clk),
    .enable      (ref_valid),
    .test_enable (scan_en),
    .gclk        (gclk_i)
  );

  clock_gate u_gate_q (
    .clk         (clk),
    .enable      (ref_valid),
    .test_enable (scan_en),
    .gclk        (gclk_q)
  );

  always_ff @(posedge gclk_i) begin
    acc_i <= sum_i[19:1];
  end

  always_ff @(posedge gclk_q) begin
    acc_q <= sum_q[19:1];
  end

endmodule
