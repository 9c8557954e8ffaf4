// ============================================================================
// trellis_mf.sv : equalizer matched filter and channel set-up
// ============================================================================

module trellis_mf (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              taps_load,
  input  logic [109:0]      taps,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [11:0]       in_i,
  input  logic [11:0]       in_q,
  output logic              x_valid,
  output logic              x_first,
  output logic              x_last,
  output logic [10:0]       x,
  output logic [7:0][9:0]   constants
);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // Set-up timer, cycle L + n of a set-up holds n
  logic [3:0] setup_time;
  logic       setup_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_time <= 4'd0;
    end else if (taps_load) begin
      setup_time <= 4'd1;
    end else if (setup_time == 4'd10) begin
      setup_time <= 4'd0;
    end else if (setup_time != 4'd0) begin
      setup_time <= setup_time + 4'd1;
    end
  end

  assign setup_active = (setup_time != 4'd0) && (setup_time <= 4'd6);

  // Burst fill count, an output is formed from the fifth sample on
  logic [2:0] fill;
  logic       first_pending;
  logic       burst_out;
  logic       burst_first;
  logic       burst_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill        <= 3'd0;
      burst_out   <= 1'b0;
      burst_first <= 1'b0;
      burst_last  <= 1'b0;
    end else begin
      burst_out   <= in_valid && !in_first && (fill == 3'd4);
      burst_first <= in_valid && !in_first && (fill == 3'd4) && first_pending;
      burst_last  <= in_valid && in_last;
      if (in_valid) begin
        if (in_first) begin
          fill <= 3'd1;
        end else if (fill != 3'd4) begin
          fill <= fill + 3'd1;
        end
      end
    end
  end

  // First output of a burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (in_valid && in_first) begin
      first_pending <= 1'b1;
    end else if (in_valid && (fill == 3'd4)) begin
      first_pending <= 1'b0;
    end
  end

  // Stage valid and tags
  logic       product_valid;
  logic [3:1] stage_valid;
  logic [3:1] stage_burst;
  logic [3:1] stage_first;
  logic [3:1] stage_last;

  assign product_valid = burst_out || setup_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_burst <= '0;
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], product_valid};
      stage_burst <= {stage_burst[2:1], burst_out};
      stage_first <= {stage_first[2:1], burst_first};
      stage_last  <= {stage_last[2:1], burst_last};
    end
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  // line[0] holds the newest sample y_(k+4), line[4] the oldest y_k
  logic [4:0][23:0] line_d;
  logic [4:0][23:0] line_q;
  logic             line_load;
  logic [23:0]      line_in;

  assign line_load = taps_load || in_valid || setup_active;
  assign line_in   = in_valid ? {in_q, in_i} : 24'd0;

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      if (taps_load) begin
        line_d[n] = {taps[22*(4-n)+21 -: 11], 1'b0, taps[22*(4-n)+10 -: 11], 1'b0};
      end else if (n == 0) begin
        line_d[n] = line_in;
      end else begin
        line_d[n] = line_q[n-1];
      end
    end
  end

  for (genvar n = 0; n < 5; n++) begin : gen_line
    trellis_bank #(.WIDTH(12)) u_line_i (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (line_load),
      .d       (line_d[n][11:0]),
      .q       (line_q[n][11:0])
    );

    trellis_bank #(.WIDTH(12)) u_line_q (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (line_load),
      .d       (line_d[n][23:12]),
      .q       (line_q[n][23:12])
    );
  end

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  // Each output steps the phase, (A, B) := (-B, A)
  logic [4:0][11:0] coef_a_d;
  logic [4:0][11:0] coef_a_q;
  logic [4:0][11:0] coef_b_d;
  logic [4:0][11:0] coef_b_q;
  logic             coef_load;

  assign coef_load = taps_load || product_valid;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      if (taps_load) begin
        coef_a_d[i] = {taps[22*i+10], taps[22*i+10 -: 11]};
        coef_b_d[i] = {taps[22*i+21], taps[22*i+21 -: 11]};
      end else begin
        coef_a_d[i] = -coef_b_q[i];
        coef_b_d[i] = coef_a_q[i];
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : gen_coef
    trellis_bank #(.WIDTH(12)) u_coef_a (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (coef_load),
      .d       (coef_a_d[i]),
      .q       (coef_a_q[i])
    );

    trellis_bank #(.WIDTH(12)) u_coef_b (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (coef_load),
      .d       (coef_b_d[i]),
      .q       (coef_b_q[i])
    );
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Rows are summed modulo 2^26. A signed row t enters as t ^ 2^11 and the
  // sign row of a sample as ~t, with the offsets -2^11 and +1 gathered into
  // one constant row, so that no row needs a sign extension or a negation.
  localparam int          ROWS         = 121;
  localparam int          FIRST_LEVELS = 9;
  localparam int          LEVELS       = 11;
  localparam logic [25:0] ROW_OFFSET   = 26'h300A000;

  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS;
    for (int l = 0; l < levels; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  localparam int SAVED = rows_after(FIRST_LEVELS);

  logic [25:0] tree [LEVELS+1][ROWS];
  logic [25:0] level_in [LEVELS][ROWS];

  // Row 24 i + 12 p + j is bit j of the sample times coefficient p of tap i
  for (genvar i = 0; i < 5; i++) begin : gen_tap
    for (genvar p = 0; p < 2; p++) begin : gen_part
      logic [11:0] sample;
      logic [11:0] coef;

      assign sample = p ? line_q[4-i][23:12] : line_q[4-i][11:0];
      assign coef   = p ? coef_b_q[i] : coef_a_q[i];

      for (genvar j = 0; j < 12; j++) begin : gen_row
        logic [11:0] term;

        if (j == 11) begin : gen_sign
          assign term = ~(coef & {12{sample[j]}});
        end else begin : gen_plain
          assign term = coef & {12{sample[j]}};
        end

        assign tree[0][24*i+12*p+j] = 26'({~term[11], term[10:0]}) << j;
      end
    end
  end

  assign tree[0][ROWS-1] = ROW_OFFSET;

  // Carry-save tree, three rows into two at each level. The rows of level
  // FIRST_LEVELS are registered at the end of cycle c.
  logic [SAVED-1:0][25:0] saved_d;
  logic [SAVED-1:0][25:0] saved_q;

  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    localparam int IN  = rows_after(l);
    localparam int OUT = rows_after(l + 1);

    for (genvar r = 0; r < ROWS; r++) begin : gen_in
      if (r >= IN) begin : gen_unused
        assign level_in[l][r] = '0;
      end else if (l == FIRST_LEVELS) begin : gen_saved
        assign level_in[l][r] = saved_q[r];
      end else begin : gen_tree
        assign level_in[l][r] = tree[l][r];
      end
    end

    for (genvar g = 0; g < IN / 3; g++) begin : gen_add
      logic [25:0] a;
      logic [25:0] b;
      logic [25:0] c;
      logic [25:0] carry;

      assign a                = level_in[l][3*g];
      assign b                = level_in[l][3*g+1];
      assign c                = level_in[l][3*g+2];
      assign carry            = (a & b) | (a & c) | (b & c);
      assign tree[l+1][2*g]   = a ^ b ^ c;
      assign tree[l+1][2*g+1] = {carry[24:0], 1'b0};
    end

    for (genvar r = 0; r < IN % 3; r++) begin : gen_pass
      assign tree[l+1][2*(IN/3)+r] = level_in[l][3*(IN/3)+r];
    end

    for (genvar r = OUT; r < ROWS; r++) begin : gen_unused
      assign tree[l+1][r] = '0;
    end
  end

  for (genvar r = 0; r < SAVED; r++) begin : gen_saved
    assign saved_d[r] = tree[FIRST_LEVELS][r];
  end

  trellis_bank #(.WIDTH(26 * SAVED)) u_saved (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (product_valid),
    .d       (saved_d),
    .q       (saved_q)
  );

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  logic [1:0][25:0] sums_q;

  trellis_bank #(.WIDTH(52)) u_sums (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[1]),
    .d       ({tree[LEVELS][1], tree[LEVELS][0]}),
    .q       (sums_q)
  );

  // --------------------------------------------------------------------------
  // Matched-filter output
  // --------------------------------------------------------------------------

  // Carry-select adder in parts of 9, 9 and 8 bits
  logic [9:0]  part_low;
  logic [9:0]  part_middle0;
  logic [9:0]  part_middle1;
  logic [7:0]  part_high0;
  logic [7:0]  part_high1;
  logic        carry_middle;
  logic [25:0] real_d;
  logic [25:0] real_q;

  assign part_low      = {1'b0, sums_q[0][8:0]} + {1'b0, sums_q[1][8:0]};
  assign part_middle0  = {1'b0, sums_q[0][17:9]} + {1'b0, sums_q[1][17:9]};
  assign part_middle1  = {1'b0, sums_q[0][17:9]} + {1'b0, sums_q[1][17:9]} + 10'd1;
  assign part_high0    = sums_q[0][25:18] + sums_q[1][25:18];
  assign part_high1    = sums_q[0][25:18] + sums_q[1][25:18] + 8'd1;
  assign carry_middle  = part_low[9] ? part_middle1[9] : part_middle0[9];
  assign real_d[8:0]   = part_low[8:0];
  assign real_d[17:9]  = part_low[9] ? part_middle1[8:0] : part_middle0[8:0];
  assign real_d[25:18] = carry_middle ? part_high1 : part_high0;

  trellis_bank #(.WIDTH(26)) u_real (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[2]),
    .d       (real_d),
    .q       (real_q)
  );

  // --------------------------------------------------------------------------
  // Scale
  // --------------------------------------------------------------------------

  // Shift from Q_0, the first set-up output
  logic [4:0] shift_d;
  logic [4:0] shift_q;

  always_comb begin
    shift_d = 5'd0;
    for (int b = 6; b < 26; b++) begin
      if (real_q[b]) begin
        shift_d = 5'(b - 5);
      end
    end
  end

  trellis_bank #(.WIDTH(5)) u_shift (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (setup_time == 4'd4),
    .d       (shift_d),
    .q       (shift_q)
  );

  logic signed [25:0] scaled;
  logic [10:0]        x_d;

  assign scaled = $signed(real_q) >>> shift_q;

  always_comb begin
    if (scaled > 26'sd1023) begin
      x_d = 11'd1023;
    end else if (scaled < -26'sd1024) begin
      x_d = 11'h400;
    end else begin
      x_d = scaled[10:0];
    end
  end

  trellis_bank #(.WIDTH(11)) u_x (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[3]),
    .d       (x_d),
    .q       (x)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_first <= 1'b0;
      x_last  <= 1'b0;
    end else begin
      x_valid <= stage_burst[3];
      x_first <= stage_first[3];
      x_last  <= stage_last[3];
    end
  end

  // --------------------------------------------------------------------------
  // State constants
  // --------------------------------------------------------------------------

  // R_1 to R_4 follow Q_0 through the scale stage in cycles L + 6 to L + 9
  logic [3:0][6:0] autocorr_d;
  logic [3:0][6:0] autocorr_q;
  logic            autocorr_load;

  assign autocorr_load = (setup_time >= 4'd6) && (setup_time <= 4'd9);

  always_comb begin
    autocorr_d = autocorr_q;
    for (int m = 0; m < 4; m++) begin
      if (setup_time == 4'(m + 6)) begin
        autocorr_d[m] = x[6:0];
      end
    end
  end

  trellis_bank #(.WIDTH(28)) u_autocorr (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (autocorr_load),
    .d       (autocorr_d),
    .q       (autocorr_q)
  );

  // States 8 to 15 take the negated constant of their complement
  logic [7:0][9:0] constants_d;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic signed [9:0] total;
      total = '0;
      for (int m = 0; m < 4; m++) begin
        if (s[m]) begin
          total = total - 10'($signed(autocorr_q[m]));
        end else begin
          total = total + 10'($signed(autocorr_q[m]));
        end
      end
      constants_d[s] = total;
    end
  end

  trellis_bank #(.WIDTH(80)) u_constants (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (setup_time == 4'd10),
    .d       (constants_d),
    .q       (constants)
  );

endmodule
