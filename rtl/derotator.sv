// ============================================================================
// derotator.sv : NCO phase and four-stage CORDIC derotation
// ============================================================================

module derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        idx_valid,
  input  logic [11:0] idx,
  input  logic [23:0] freq,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  // round(atan(2^-k) * 2^18 / (2 pi)), k = 0 in the low word
  localparam logic [191:0] ANGLE = {
    16'd20,    16'd41,    16'd81,    16'd163,
    16'd326,   16'd652,   16'd1303,  16'd2604,
    16'd5188,  16'd10221, 16'd19344, 16'd32768
  };

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic index_valid_1;
  logic index_valid_2;
  logic rotate_valid_4;
  logic rotate_valid_5;
  logic rotate_valid_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid_1  <= 1'b0;
      index_valid_2  <= 1'b0;
      rotate_valid_4 <= 1'b0;
      rotate_valid_5 <= 1'b0;
      rotate_valid_6 <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      index_valid_1  <= idx_valid;
      index_valid_2  <= index_valid_1;
      rotate_valid_4 <= in_valid;
      rotate_valid_5 <= rotate_valid_4;
      rotate_valid_6 <= rotate_valid_5;
      out_valid      <= rotate_valid_6;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic gclk_index;
  logic gclk_prod_low;
  logic gclk_prod_high;
  logic gclk_angle_3;
  logic gclk_select_3;
  logic gclk_start_i;
  logic gclk_start_q;
  logic gclk_angle_4;
  logic gclk_rot5_i;
  logic gclk_rot5_q;
  logic gclk_angle_5;
  logic gclk_rot6_i;
  logic gclk_rot6_q;
  logic gclk_out_i;
  logic gclk_out_q;

  clock_gate u_cg_index (
    .clk         (clk),
    .enable      (idx_valid),
    .test_enable (scan_en),
    .gclk        (gclk_index)
  );

  clock_gate u_cg_prod_low (
    .clk         (clk),
    .enable      (index_valid_1),
    .test_enable (scan_en),
    .gclk        (gclk_prod_low)
  );

  clock_gate u_cg_prod_high (
    .clk         (clk),
    .enable      (index_valid_1),
    .test_enable (scan_en),
    .gclk        (gclk_prod_high)
  );

  clock_gate u_cg_angle_3 (
    .clk         (clk),
    .enable      (index_valid_2),
    .test_enable (scan_en),
    .gclk        (gclk_angle_3)
  );

  clock_gate u_cg_select_3 (
    .clk         (clk),
    .enable      (index_valid_2),
    .test_enable (scan_en),
    .gclk        (gclk_select_3)
  );

  clock_gate u_cg_start_i (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (gclk_start_i)
  );

  clock_gate u_cg_start_q (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (gclk_start_q)
  );

  clock_gate u_cg_angle_4 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (gclk_angle_4)
  );

  clock_gate u_cg_rot5_i (
    .clk         (clk),
    .enable      (rotate_valid_4),
    .test_enable (scan_en),
    .gclk        (gclk_rot5_i)
  );

  clock_gate u_cg_rot5_q (
    .clk         (clk),
    .enable      (rotate_valid_4),
    .test_enable (scan_en),
    .gclk        (gclk_rot5_q)
  );

  clock_gate u_cg_angle_5 (
    .clk         (clk),
    .enable      (rotate_valid_4),
    .test_enable (scan_en),
    .gclk        (gclk_angle_5)
  );

  clock_gate u_cg_rot6_i (
    .clk         (clk),
    .enable      (rotate_valid_5),
    .test_enable (scan_en),
    .gclk        (gclk_rot6_i)
  );

  clock_gate u_cg_rot6_q (
    .clk         (clk),
    .enable      (rotate_valid_5),
    .test_enable (scan_en),
    .gclk        (gclk_rot6_q)
  );

  clock_gate u_cg_out_i (
    .clk         (clk),
    .enable      (rotate_valid_6),
    .test_enable (scan_en),
    .gclk        (gclk_out_i)
  );

  clock_gate u_cg_out_q (
    .clk         (clk),
    .enable      (rotate_valid_6),
    .test_enable (scan_en),
    .gclk        (gclk_out_q)
  );

  // --------------------------------------------------------------------------
  // Cycle 0: index register
  // --------------------------------------------------------------------------

  logic [11:0] index_1;

  always_ff @(posedge gclk_index) begin
    index_1 <= idx;
  end

  // --------------------------------------------------------------------------
  // Cycle 1: partial products
  // --------------------------------------------------------------------------

  logic [23:0] prod_low;
  logic [17:0] prod_high;
  logic [17:0] prod_low_2;
  logic [17:0] prod_high_2;

  assign prod_low  = index_1[5:0] * freq;
  assign prod_high = index_1[11:6] * freq[17:0];

  always_ff @(posedge gclk_prod_low) begin
    prod_low_2 <= prod_low[23:6];
  end

  always_ff @(posedge gclk_prod_high) begin
    prod_high_2 <= prod_high;
  end

  // --------------------------------------------------------------------------
  // Cycle 2: phase, quadrant, directions 0 and 1
  // --------------------------------------------------------------------------

  logic [17:0] phase_2;
  logic [1:0]  quadrant_2;
  logic [15:0] residual_1;
  logic [15:0] residual_2;
  logic        dir0_2;
  logic        dir1_3;
  logic [15:0] angle_3;
  logic [4:0]  select_2;
  logic [4:0]  select_3;

  assign phase_2    = prod_low_2 + prod_high_2;
  assign quadrant_2 = phase_2[17:16] + {1'b0, phase_2[15]};

  // Direction 0 turns by exactly 2^15, which only inverts the sign bit.
  assign residual_1 = {~phase_2[15], phase_2[14:0]};
  assign residual_2 = residual_1[15] ? residual_1 + ANGLE[16 +: 16] : residual_1 - ANGLE[16 +: 16];

  // Decode the quarter-turn and rotation-0 selects a cycle early, so that
  // cycle 3 holds only the gain, a select and one adder.
  assign dir0_2      = phase_2[15];
  assign select_2[0] = quadrant_2[0];
  assign select_2[1] = quadrant_2[1];
  assign select_2[2] = quadrant_2[1] ^ quadrant_2[0] ^ dir0_2;
  assign select_2[3] = quadrant_2[1] ^ ~dir0_2;
  assign select_2[4] = quadrant_2[1] ^ quadrant_2[0];

  always_ff @(posedge gclk_angle_3) begin
    dir1_3  <= residual_1[15];
    angle_3 <= residual_2;
  end

  always_ff @(posedge gclk_select_3) begin
    select_3 <= select_2;
  end

  // --------------------------------------------------------------------------
  // Cycle 3: directions 2 to 4
  // --------------------------------------------------------------------------

  logic [15:0] angle_step_3 [2:5];
  logic [3:0]  dir_4;
  logic [12:0] angle_4;

  always_comb begin
    angle_step_3[2] = angle_3;
    for (int k = 2; k < 5; k++) begin
      if (angle_step_3[k][15]) begin
        angle_step_3[k + 1] = angle_step_3[k] + ANGLE[16 * k +: 16];
      end else begin
        angle_step_3[k + 1] = angle_step_3[k] - ANGLE[16 * k +: 16];
      end
    end
  end

  always_ff @(posedge gclk_angle_4) begin
    dir_4   <= {angle_step_3[4][15], angle_step_3[3][15], angle_step_3[2][15], dir1_3};
    angle_4 <= angle_step_3[5][12:0];
  end

  // --------------------------------------------------------------------------
  // Cycle 3: gain, quarter turns and rotation 0
  // --------------------------------------------------------------------------

  logic signed [25:0]  wide_i_3;
  logic signed [25:0]  wide_q_3;
  logic signed [25:0]  scaled_i_3;
  logic signed [25:0]  scaled_q_3;
  logic signed [17:0]  gain_i_3;
  logic signed [17:0]  gain_q_3;
  logic signed [17:0]  gain_u_3;
  logic signed [17:0]  gain_v_3;
  logic                flip_xu_3;
  logic                flip_xv_3;
  logic                flip_yu_3;
  logic                flip_yv_3;
  logic signed [17:0]  ones_xu_3;
  logic signed [17:0]  ones_xv_3;
  logic signed [17:0]  ones_yu_3;
  logic signed [17:0]  ones_yv_3;
  logic signed [17:0]  sum_x_3;
  logic signed [17:0]  sum_y_3;
  logic signed [17:0]  x_4;
  logic signed [17:0]  y_4;

  assign wide_i_3 = 26'(signed'(in_i));
  assign wide_q_3 = 26'(signed'(in_q));

  // 2487 = 2^11 + 2^9 - 2^6 - 2^3 - 1
  assign scaled_i_3 = (wide_i_3 <<< 11) + (wide_i_3 <<< 9) - (wide_i_3 <<< 6) - (wide_i_3 <<< 3) - wide_i_3;
  assign scaled_q_3 = (wide_q_3 <<< 11) + (wide_q_3 <<< 9) - (wide_q_3 <<< 6) - (wide_q_3 <<< 3) - wide_q_3;
  assign gain_i_3   = scaled_i_3[24:7];
  assign gain_q_3   = scaled_q_3[24:7];

  assign gain_u_3  = select_3[0] ? gain_q_3 : gain_i_3;
  assign gain_v_3  = select_3[0] ? gain_i_3 : gain_q_3;

  // x_1 = u + v and y_1 = v - u for s_0 = 0, x_1 = u - v and y_1 = v + u for s_0 = 1
  assign flip_xu_3 = select_3[1];
  assign flip_xv_3 = select_3[2];
  assign flip_yu_3 = select_3[3];
  assign flip_yv_3 = select_3[4];

  // Negate as ones' complement plus a carry in, so no term needs an incrementer.
  assign ones_xu_3 = gain_u_3 ^ {18{flip_xu_3}};
  assign ones_xv_3 = gain_v_3 ^ {18{flip_xv_3}};
  assign ones_yu_3 = gain_u_3 ^ {18{flip_yu_3}};
  assign ones_yv_3 = gain_v_3 ^ {18{flip_yv_3}};
  assign sum_x_3   = ones_xu_3 + ones_xv_3 + signed'({17'd0, flip_xu_3}) + signed'({17'd0, flip_xv_3});
  assign sum_y_3   = ones_yv_3 + ones_yu_3 + signed'({17'd0, flip_yv_3}) + signed'({17'd0, flip_yu_3});

  always_ff @(posedge gclk_start_i) begin
    x_4 <= sum_x_3;
  end

  always_ff @(posedge gclk_start_q) begin
    y_4 <= sum_y_3;
  end

  // --------------------------------------------------------------------------
  // Cycle 4: directions 5 to 7, rotations 1 to 3
  // --------------------------------------------------------------------------

  logic [12:0]        angle_step_4 [5:8];
  logic [3:0]         dir_5;
  logic [9:0]         angle_5;
  logic signed [17:0] x_step_4 [1:4];
  logic signed [17:0] y_step_4 [1:4];
  logic signed [17:0] x_5;
  logic signed [17:0] y_5;

  always_comb begin
    angle_step_4[5] = angle_4;
    for (int k = 5; k < 8; k++) begin
      if (angle_step_4[k][12]) begin
        angle_step_4[k + 1] = angle_step_4[k] + ANGLE[16 * k +: 13];
      end else begin
        angle_step_4[k + 1] = angle_step_4[k] - ANGLE[16 * k +: 13];
      end
    end
  end

  always_comb begin
    x_step_4[1] = x_4;
    y_step_4[1] = y_4;
    for (int k = 1; k < 4; k++) begin
      if (dir_4[k - 1]) begin
        x_step_4[k + 1] = x_step_4[k] - (y_step_4[k] >>> k);
        y_step_4[k + 1] = y_step_4[k] + (x_step_4[k] >>> k);
      end else begin
        x_step_4[k + 1] = x_step_4[k] + (y_step_4[k] >>> k);
        y_step_4[k + 1] = y_step_4[k] - (x_step_4[k] >>> k);
      end
    end
  end

  always_ff @(posedge gclk_angle_5) begin
    dir_5   <= {angle_step_4[7][12], angle_step_4[6][12], angle_step_4[5][12], dir_4[3]};
    angle_5 <= angle_step_4[8][9:0];
  end

  always_ff @(posedge gclk_rot5_i) begin
    x_5 <= x_step_4[4];
  end

  always_ff @(posedge gclk_rot5_q) begin
    y_5 <= y_step_4[4];
  end

  // --------------------------------------------------------------------------
  // Cycle 5: directions 8 to 11, rotations 4 to 6
  // --------------------------------------------------------------------------

  logic [9:0]         angle_step_5 [8:11];
  logic [2:0]         dir_low_6;
  logic [1:0]         dir_high_6;
  logic [4:0]         dir_6;
  logic signed [17:0] x_step_5 [4:7];
  logic signed [17:0] y_step_5 [4:7];
  logic signed [17:0] x_6;
  logic signed [17:0] y_6;

  always_comb begin
    angle_step_5[8] = angle_5;
    for (int k = 8; k < 11; k++) begin
      if (angle_step_5[k][9]) begin
        angle_step_5[k + 1] = angle_step_5[k] + ANGLE[16 * k +: 10];
      end else begin
        angle_step_5[k + 1] = angle_step_5[k] - ANGLE[16 * k +: 10];
      end
    end
  end

  always_comb begin
    x_step_5[4] = x_5;
    y_step_5[4] = y_5;
    for (int k = 4; k < 7; k++) begin
      if (dir_5[k - 4]) begin
        x_step_5[k + 1] = x_step_5[k] - (y_step_5[k] >>> k);
        y_step_5[k + 1] = y_step_5[k] + (x_step_5[k] >>> k);
      end else begin
        x_step_5[k + 1] = x_step_5[k] + (y_step_5[k] >>> k);
        y_step_5[k + 1] = y_step_5[k] - (x_step_5[k] >>> k);
      end
    end
  end

  always_ff @(posedge gclk_rot6_i) begin
    x_6        <= x_step_5[7];
    dir_low_6  <= {angle_step_5[9][9], angle_step_5[8][9], dir_5[3]};
  end

  always_ff @(posedge gclk_rot6_q) begin
    y_6        <= y_step_5[7];
    dir_high_6 <= {angle_step_5[11][9], angle_step_5[10][9]};
  end

  assign dir_6 = {dir_high_6, dir_low_6};

  // --------------------------------------------------------------------------
  // Cycle 6: rotations 7 to 11, rounding and saturation
  // --------------------------------------------------------------------------

  logic signed [17:0] shift_x [7:11];
  logic signed [17:0] shift_y [7:11];
  logic signed [17:0] term_x [7:11];
  logic signed [17:0] term_y [7:11];
  logic [2:0]         carry_x;
  logic [2:0]         carry_y;
  logic signed [17:0] round_i;
  logic signed [17:0] round_q;
  logic [11:0]        sat_i;
  logic [11:0]        sat_q;

  // Subtracted terms enter as ones' complement, and their carries are counted.
  always_comb begin
    carry_x = 3'd0;
    carry_y = 3'd0;
    for (int k = 7; k < 12; k++) begin
      shift_x[k] = y_6 >>> k;
      shift_y[k] = x_6 >>> k;
      term_x[k]  = shift_x[k] ^ {18{dir_6[k - 7]}};
      term_y[k]  = shift_y[k] ^ {18{~dir_6[k - 7]}};
      carry_x    = carry_x + {2'b00, dir_6[k - 7]};
      carry_y    = carry_y + {2'b00, ~dir_6[k - 7]};
    end
  end

  assign round_i = x_6 + term_x[7] + term_x[8] + term_x[9] + term_x[10] + term_x[11] + 18'(carry_x) + 18'sd16;
  assign round_q = y_6 + term_y[7] + term_y[8] + term_y[9] + term_y[10] + term_y[11] + 18'(carry_y) + 18'sd16;

  always_comb begin
    if (round_i[17] != round_i[16]) begin
      sat_i = round_i[17] ? 12'h800 : 12'h7FF;
    end else begin
      sat_i = round_i[16:5];
    end
    if (round_q[17] != round_q[16]) begin
      sat_q = round_q[17] ? 12'h800 : 12'h7FF;
    end else begin
      sat_q = round_q[16:5];
    end
  end

  always_ff @(posedge gclk_out_i) begin
    out_i <= sat_i;
  end

  always_ff @(posedge gclk_out_q) begin
    out_q <= sat_q;
  end

endmodule
