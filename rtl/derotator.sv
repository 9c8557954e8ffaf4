// ============================================================================
// derotator.sv : NCO phase, read select and CORDIC derotation
// ============================================================================

module derotator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         idx_valid,
  input  logic [11:0]  idx,
  input  logic [23:0]  freq,
  input  logic [4:0]   in_hit,
  input  logic [119:0] in_data,
  output logic         out_valid,
  output logic [11:0]  out_i,
  output logic [11:0]  out_q
);

  // round(atan(2^-k) * 2^18 / (2 pi)), k = 0 in the low word
  localparam logic [191:0] ANGLE = {
    16'd20,    16'd41,    16'd81,    16'd163,
    16'd326,   16'd652,   16'd1303,  16'd2604,
    16'd5188,  16'd10221, 16'd19344, 16'd32768
  };

  // Three of the five gain terms enter as ones' complement.
  localparam logic [24:0] GAIN_CORRECTION = 25'd3;

  // --------------------------------------------------------------------------
  // Carry-save adders
  // --------------------------------------------------------------------------

  function automatic logic [49:0] compress_25(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    logic [24:0] sum;
    logic [24:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [35:0] compress_18(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [17:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [47:0] compress_24(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic       sample_hit;
  logic [6:1] index_valid;
  logic [7:3] rotate_valid;

  assign sample_hit = |in_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid  <= '0;
      rotate_valid <= '0;
      out_valid    <= 1'b0;
    end else begin
      index_valid  <= {index_valid[5:1], idx_valid};
      rotate_valid <= {rotate_valid[6:3], sample_hit};
      out_valid    <= rotate_valid[7];
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // Phase banks load with their index, sample banks with their sample.
  localparam int PHASE_GATES  = 13;
  localparam int SAMPLE_GATES = 17;

  logic [PHASE_GATES-1:0]  phase_enable;
  logic [PHASE_GATES-1:0]  phase_clk;
  logic [SAMPLE_GATES-1:0] sample_enable;
  logic [SAMPLE_GATES-1:0] sample_clk;

  assign phase_enable = {index_valid[6], index_valid[5], index_valid[4], index_valid[3],
                         index_valid[2], index_valid[2], index_valid[1], {6{idx_valid}}};

  assign sample_enable = {{4{rotate_valid[7]}}, {2{rotate_valid[6]}}, {2{rotate_valid[5]}},
                          {2{rotate_valid[4]}}, {2{rotate_valid[3]}}, {5{sample_hit}}};

  for (genvar g = 0; g < PHASE_GATES; g++) begin : g_phase_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (phase_enable[g]),
      .test_enable (scan_en),
      .gclk        (phase_clk[g])
    );
  end

  for (genvar g = 0; g < SAMPLE_GATES; g++) begin : g_sample_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_enable[g]),
      .test_enable (scan_en),
      .gclk        (sample_clk[g])
    );
  end

  // ==========================================================================
  // Phase path
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Cycle 0: partial products
  // --------------------------------------------------------------------------

  // The index comes straight from a scheduler register, so both products are
  // reduced to carry-save form in the cycle of the read.
  logic [5:0][23:0] low_row;
  logic [5:0][17:0] high_row;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      low_row[j]  = idx[j] ? (freq << j) : 24'd0;
      high_row[j] = idx[6 + j] ? 18'(freq[17:0] << j) : 18'd0;
    end
  end

  logic [47:0] low_level_a;
  logic [47:0] low_level_b;
  logic [47:0] low_level_c;
  logic [47:0] low_level_d;
  logic [35:0] high_level_a;
  logic [35:0] high_level_b;
  logic [35:0] high_level_c;
  logic [35:0] high_level_d;

  assign low_level_a  = compress_24(low_row[0], low_row[1], low_row[2]);
  assign low_level_b  = compress_24(low_row[3], low_row[4], low_row[5]);
  assign low_level_c  = compress_24(low_level_a[23:0], low_level_a[47:24], low_level_b[23:0]);
  assign low_level_d  = compress_24(low_level_c[23:0], low_level_c[47:24], low_level_b[47:24]);
  assign high_level_a = compress_18(high_row[0], high_row[1], high_row[2]);
  assign high_level_b = compress_18(high_row[3], high_row[4], high_row[5]);
  assign high_level_c = compress_18(high_level_a[17:0], high_level_a[35:18], high_level_b[17:0]);
  assign high_level_d = compress_18(high_level_c[17:0], high_level_c[35:18], high_level_b[35:18]);

  logic [23:0] low_sum_1;
  logic [23:0] low_carry_1;
  logic [17:0] high_sum_1;
  logic [17:0] high_carry_1;

  always_ff @(posedge phase_clk[0]) begin
    low_sum_1[11:0] <= low_level_d[11:0];
  end

  always_ff @(posedge phase_clk[1]) begin
    low_sum_1[23:12] <= low_level_d[23:12];
  end

  always_ff @(posedge phase_clk[2]) begin
    low_carry_1[11:0] <= low_level_d[35:24];
  end

  always_ff @(posedge phase_clk[3]) begin
    low_carry_1[23:12] <= low_level_d[47:36];
  end

  always_ff @(posedge phase_clk[4]) begin
    high_sum_1 <= high_level_d[17:0];
  end

  always_ff @(posedge phase_clk[5]) begin
    high_carry_1 <= high_level_d[35:18];
  end

  // --------------------------------------------------------------------------
  // Cycle 1: phase and quadrant
  // --------------------------------------------------------------------------

  logic [6:0]  low_fraction;
  logic [17:0] phase_1;

  // Bits 5:0 of the low product only carry into the phase.
  assign low_fraction = {1'b0, low_sum_1[5:0]} + {1'b0, low_carry_1[5:0]};
  assign phase_1      = low_sum_1[23:6] + low_carry_1[23:6] + high_sum_1 + high_carry_1 + 18'(low_fraction[6]);

  logic [1:0]  quadrant_2;
  logic        dir0_2;
  logic [15:0] angle_2;

  // Direction 0 turns by exactly 2^15, which only inverts the sign bit.
  always_ff @(posedge phase_clk[6]) begin
    quadrant_2 <= phase_1[17:16] + {1'b0, phase_1[15]};
    dir0_2     <= phase_1[15];
    angle_2    <= {~phase_1[15], phase_1[14:0]};
  end

  // --------------------------------------------------------------------------
  // Cycle 2: directions 1 and 2, rotation-0 selects
  // --------------------------------------------------------------------------

  logic [15:0] angle_step_2 [1:3];
  logic [3:0]  select_2;

  always_comb begin
    angle_step_2[1] = angle_2;
    for (int k = 1; k < 3; k++) begin
      if (angle_step_2[k][15]) begin
        angle_step_2[k + 1] = angle_step_2[k] + ANGLE[16 * k +: 16];
      end else begin
        angle_step_2[k + 1] = angle_step_2[k] - ANGLE[16 * k +: 16];
      end
    end
  end

  // signs of u and v in x_1 and in y_1, each held twice to halve its load
  assign select_2[0] = quadrant_2[1];
  assign select_2[1] = quadrant_2[1] ^ quadrant_2[0] ^ dir0_2;
  assign select_2[2] = quadrant_2[1] ^ ~dir0_2;
  assign select_2[3] = quadrant_2[1] ^ quadrant_2[0];

  (* keep *) logic [7:0] select_3;
  logic [2:1]  dir_3;
  logic [15:0] angle_3;

  always_ff @(posedge phase_clk[7]) begin
    select_3 <= {{2{select_2[3]}}, {2{select_2[2]}}, {2{select_2[1]}}, {2{select_2[0]}}};
    dir_3    <= {angle_step_2[2][15], angle_step_2[1][15]};
  end

  always_ff @(posedge phase_clk[8]) begin
    angle_3 <= angle_step_2[3];
  end

  // --------------------------------------------------------------------------
  // Cycle 3: directions 3 and 4
  // --------------------------------------------------------------------------

  logic [15:0] angle_step_3 [3:5];
  logic [4:1]  dir_4;
  logic [12:0] angle_4;

  always_comb begin
    angle_step_3[3] = angle_3;
    for (int k = 3; k < 5; k++) begin
      if (angle_step_3[k][15]) begin
        angle_step_3[k + 1] = angle_step_3[k] + ANGLE[16 * k +: 16];
      end else begin
        angle_step_3[k + 1] = angle_step_3[k] - ANGLE[16 * k +: 16];
      end
    end
  end

  always_ff @(posedge phase_clk[9]) begin
    dir_4   <= {angle_step_3[4][15], angle_step_3[3][15], dir_3};
    angle_4 <= angle_step_3[5][12:0];
  end

  // --------------------------------------------------------------------------
  // Cycle 4: directions 5 and 6
  // --------------------------------------------------------------------------

  logic [12:0] angle_step_4 [5:7];
  logic [6:3]  dir_5;
  logic [12:0] angle_5;

  always_comb begin
    angle_step_4[5] = angle_4;
    for (int k = 5; k < 7; k++) begin
      if (angle_step_4[k][12]) begin
        angle_step_4[k + 1] = angle_step_4[k] + ANGLE[16 * k +: 13];
      end else begin
        angle_step_4[k + 1] = angle_step_4[k] - ANGLE[16 * k +: 13];
      end
    end
  end

  always_ff @(posedge phase_clk[10]) begin
    dir_5   <= {angle_step_4[6][12], angle_step_4[5][12], dir_4[4:3]};
    angle_5 <= angle_step_4[7];
  end

  // --------------------------------------------------------------------------
  // Cycle 5: directions 7 and 8
  // --------------------------------------------------------------------------

  logic [12:0] angle_step_7;
  logic [9:0]  angle_step_8;
  logic [9:0]  angle_step_9;
  logic [8:5]  dir_6;
  logic [9:0]  angle_6;

  assign angle_step_7 = angle_5;
  assign angle_step_8 = angle_step_7[12] ? 10'(angle_step_7 + ANGLE[112 +: 13]) : 10'(angle_step_7 - ANGLE[112 +: 13]);
  assign angle_step_9 = angle_step_8[9] ? angle_step_8 + ANGLE[128 +: 10] : angle_step_8 - ANGLE[128 +: 10];

  always_ff @(posedge phase_clk[11]) begin
    dir_6   <= {angle_step_8[9], angle_step_7[12], dir_5[6:5]};
    angle_6 <= angle_step_9;
  end

  // --------------------------------------------------------------------------
  // Cycle 6: directions 9 to 11
  // --------------------------------------------------------------------------

  logic [9:0]  angle_step_6 [9:11];
  logic [11:7] dir_next_6;
  logic [2:0]  count_6;
  logic [11:7] dir_7;
  logic [2:0]  count_7;
  logic [4:0]  round_y_7;

  always_comb begin
    angle_step_6[9] = angle_6;
    for (int k = 9; k < 11; k++) begin
      if (angle_step_6[k][9]) begin
        angle_step_6[k + 1] = angle_step_6[k] + ANGLE[16 * k +: 10];
      end else begin
        angle_step_6[k + 1] = angle_step_6[k] - ANGLE[16 * k +: 10];
      end
    end
  end

  assign dir_next_6 = {angle_step_6[11][9], angle_step_6[10][9], angle_step_6[9][9], dir_6[8:7]};

  always_comb begin
    count_6 = 3'd0;
    for (int k = 7; k < 12; k++) begin
      count_6 = count_6 + {2'b00, dir_next_6[k]};
    end
  end

  // Rounding constants of cycle 7, with one carry for each subtracted term.
  // The x constant is 16 plus a count of at most 5, so only the count is
  // held and bits 4:3 are wired as 10.
  always_ff @(posedge phase_clk[12]) begin
    dir_7     <= dir_next_6;
    count_7   <= count_6;
    round_y_7 <= 5'd21 - {2'b00, count_6};
  end

  // ==========================================================================
  // Sample path
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Cycle 2: read select and gain in carry-save form
  // --------------------------------------------------------------------------

  logic [23:0] word_2;

  always_comb begin
    word_2 = '0;
    for (int k = 0; k < 5; k++) begin
      word_2 = word_2 | (in_data[24 * k +: 24] & {24{in_hit[k]}});
    end
  end

  // 2487 = 2^11 + 2^9 - 2^6 - 2^3 - 1
  logic [1:0][24:0] wide_2;
  logic [1:0][49:0] gain_level_a;
  logic [1:0][49:0] gain_level_b;
  logic [1:0][49:0] gain_level_c;
  logic [1:0][49:0] gain_level_d;

  // Component 0 is u and component 1 is v, swapped by the odd quarter turns.
  assign wide_2[0] = quadrant_2[0] ? 25'(signed'(word_2[23:12])) : 25'(signed'(word_2[11:0]));
  assign wide_2[1] = quadrant_2[0] ? 25'(signed'(word_2[11:0])) : 25'(signed'(word_2[23:12]));

  for (genvar c = 0; c < 2; c++) begin : g_gain
    assign gain_level_a[c] = compress_25(wide_2[c] << 11, wide_2[c] << 9, ~(wide_2[c] << 6));
    assign gain_level_b[c] = compress_25(~(wide_2[c] << 3), ~wide_2[c], GAIN_CORRECTION);
    assign gain_level_c[c] = compress_25(gain_level_a[c][24:0], gain_level_a[c][49:25], gain_level_b[c][24:0]);
    assign gain_level_d[c] = compress_25(gain_level_c[c][24:0], gain_level_c[c][49:25], gain_level_b[c][49:25]);
  end

  logic [1:0][24:0] gain_sum_3;
  logic [1:0][24:0] gain_carry_3;

  always_ff @(posedge sample_clk[0]) begin
    gain_sum_3[0][19:0] <= gain_level_d[0][19:0];
  end

  always_ff @(posedge sample_clk[1]) begin
    gain_sum_3[0][24:20]   <= gain_level_d[0][24:20];
    gain_carry_3[0][14:0]  <= gain_level_d[0][39:25];
  end

  always_ff @(posedge sample_clk[2]) begin
    gain_carry_3[0][24:15] <= gain_level_d[0][49:40];
    gain_sum_3[1][9:0]     <= gain_level_d[1][9:0];
  end

  always_ff @(posedge sample_clk[3]) begin
    gain_sum_3[1][24:10] <= gain_level_d[1][24:10];
    gain_carry_3[1][4:0] <= gain_level_d[1][29:25];
  end

  always_ff @(posedge sample_clk[4]) begin
    gain_carry_3[1][24:5] <= gain_level_d[1][49:30];
  end

  // --------------------------------------------------------------------------
  // Cycle 3: gain, quarter turns and rotation 0
  // --------------------------------------------------------------------------

  // g = floor((sum + carry) / 2^7), kept as sum, carry and the carry out of
  // bits 6:0. A negated g enters as ~sum + ~carry + 2 - low carry.
  logic [1:0][7:0]  gain_low_3;
  logic [1:0][17:0] gain_high_sum_3;
  logic [1:0][17:0] gain_high_carry_3;

  for (genvar c = 0; c < 2; c++) begin : g_gain_high
    assign gain_low_3[c]        = {1'b0, gain_sum_3[c][6:0]} + {1'b0, gain_carry_3[c][6:0]};
    assign gain_high_sum_3[c]   = gain_sum_3[c][24:7];
    assign gain_high_carry_3[c] = gain_carry_3[c][24:7];
  end

  logic [1:0]  flip_xu_3;
  logic [1:0]  flip_xv_3;
  logic [1:0]  flip_yu_3;
  logic [1:0]  flip_yv_3;
  logic [17:0] u_sum_3;
  logic [17:0] u_carry_3;
  logic        u_low_3;
  logic [17:0] v_sum_3;
  logic [17:0] v_carry_3;
  logic        v_low_3;

  assign flip_xu_3 = select_3[1:0];
  assign flip_xv_3 = select_3[3:2];
  assign flip_yu_3 = select_3[5:4];
  assign flip_yv_3 = select_3[7:6];

  assign u_sum_3   = gain_high_sum_3[0];
  assign u_carry_3 = gain_high_carry_3[0];
  assign u_low_3   = gain_low_3[0][7];
  assign v_sum_3   = gain_high_sum_3[1];
  assign v_carry_3 = gain_high_carry_3[1];
  assign v_low_3   = gain_low_3[1][7];

  logic [2:0]  extra_x_3;
  logic [2:0]  extra_y_3;
  logic [17:0] sum_x_3;
  logic [17:0] sum_y_3;

  assign extra_x_3 = (flip_xu_3[0] ? 3'd2 - 3'(u_low_3) : 3'(u_low_3)) + (flip_xv_3[0] ? 3'd2 - 3'(v_low_3) : 3'(v_low_3));
  assign extra_y_3 = (flip_yu_3[0] ? 3'd2 - 3'(u_low_3) : 3'(u_low_3)) + (flip_yv_3[0] ? 3'd2 - 3'(v_low_3) : 3'(v_low_3));

  // The small term comes last, since it waits for the low carries.
  logic [35:0] start_x_a;
  logic [35:0] start_x_b;
  logic [35:0] start_x_c;
  logic [35:0] start_y_a;
  logic [35:0] start_y_b;
  logic [35:0] start_y_c;

  assign start_x_a = compress_18(u_sum_3 ^ {18{flip_xu_3[0]}}, u_carry_3 ^ {18{flip_xu_3[1]}}, v_sum_3 ^ {18{flip_xv_3[0]}});
  assign start_x_b = compress_18(start_x_a[17:0], start_x_a[35:18], v_carry_3 ^ {18{flip_xv_3[1]}});
  assign start_x_c = compress_18(start_x_b[17:0], start_x_b[35:18], 18'(extra_x_3));
  assign start_y_a = compress_18(u_sum_3 ^ {18{flip_yu_3[0]}}, u_carry_3 ^ {18{flip_yu_3[1]}}, v_sum_3 ^ {18{flip_yv_3[0]}});
  assign start_y_b = compress_18(start_y_a[17:0], start_y_a[35:18], v_carry_3 ^ {18{flip_yv_3[1]}});
  assign start_y_c = compress_18(start_y_b[17:0], start_y_b[35:18], 18'(extra_y_3));

  assign sum_x_3 = start_x_c[17:0] + start_x_c[35:18];
  assign sum_y_3 = start_y_c[17:0] + start_y_c[35:18];

  logic signed [17:0] x_4;
  logic signed [17:0] y_4;

  always_ff @(posedge sample_clk[5]) begin
    x_4 <= sum_x_3;
  end

  always_ff @(posedge sample_clk[6]) begin
    y_4 <= sum_y_3;
  end

  // --------------------------------------------------------------------------
  // Cycles 4 to 6: rotations 1 to 6, two a cycle
  // --------------------------------------------------------------------------

  logic signed [17:0] x_step_4 [1:3];
  logic signed [17:0] y_step_4 [1:3];
  logic signed [17:0] x_step_5 [3:5];
  logic signed [17:0] y_step_5 [3:5];
  logic signed [17:0] x_step_6 [5:7];
  logic signed [17:0] y_step_6 [5:7];
  logic signed [17:0] x_5;
  logic signed [17:0] y_5;
  logic signed [17:0] x_6;
  logic signed [17:0] y_6;
  logic signed [17:0] x_7;
  logic signed [17:0] y_7;

  always_comb begin
    x_step_4[1] = x_4;
    y_step_4[1] = y_4;
    for (int k = 1; k < 3; k++) begin
      if (dir_4[k]) begin
        x_step_4[k + 1] = x_step_4[k] - (y_step_4[k] >>> k);
        y_step_4[k + 1] = y_step_4[k] + (x_step_4[k] >>> k);
      end else begin
        x_step_4[k + 1] = x_step_4[k] + (y_step_4[k] >>> k);
        y_step_4[k + 1] = y_step_4[k] - (x_step_4[k] >>> k);
      end
    end
  end

  always_comb begin
    x_step_5[3] = x_5;
    y_step_5[3] = y_5;
    for (int k = 3; k < 5; k++) begin
      if (dir_5[k]) begin
        x_step_5[k + 1] = x_step_5[k] - (y_step_5[k] >>> k);
        y_step_5[k + 1] = y_step_5[k] + (x_step_5[k] >>> k);
      end else begin
        x_step_5[k + 1] = x_step_5[k] + (y_step_5[k] >>> k);
        y_step_5[k + 1] = y_step_5[k] - (x_step_5[k] >>> k);
      end
    end
  end

  always_comb begin
    x_step_6[5] = x_6;
    y_step_6[5] = y_6;
    for (int k = 5; k < 7; k++) begin
      if (dir_6[k]) begin
        x_step_6[k + 1] = x_step_6[k] - (y_step_6[k] >>> k);
        y_step_6[k + 1] = y_step_6[k] + (x_step_6[k] >>> k);
      end else begin
        x_step_6[k + 1] = x_step_6[k] + (y_step_6[k] >>> k);
        y_step_6[k + 1] = y_step_6[k] - (x_step_6[k] >>> k);
      end
    end
  end

  always_ff @(posedge sample_clk[7]) begin
    x_5 <= x_step_4[3];
  end

  always_ff @(posedge sample_clk[8]) begin
    y_5 <= y_step_4[3];
  end

  always_ff @(posedge sample_clk[9]) begin
    x_6 <= x_step_5[5];
  end

  always_ff @(posedge sample_clk[10]) begin
    y_6 <= y_step_5[5];
  end

  always_ff @(posedge sample_clk[11]) begin
    x_7 <= x_step_6[7];
  end

  always_ff @(posedge sample_clk[12]) begin
    y_7 <= y_step_6[7];
  end

  // --------------------------------------------------------------------------
  // Cycle 7: rotations 7 to 11 and rounding, carry-save
  // --------------------------------------------------------------------------

  // Subtracted terms enter as ones' complement.
  logic [17:0] term_x [7:11];
  logic [17:0] term_y [7:11];
  logic [17:0] round_x;
  logic [17:0] round_y;

  always_comb begin
    for (int k = 7; k < 12; k++) begin
      term_x[k] = 18'(y_7 >>> k) ^ {18{dir_7[k]}};
      term_y[k] = 18'(x_7 >>> k) ^ {18{~dir_7[k]}};
    end
  end

  assign round_x = {13'd0, 2'b10, count_7};
  assign round_y = 18'(round_y_7);

  logic [35:0] end_x_a;
  logic [35:0] end_x_b;
  logic [35:0] end_x_c;
  logic [35:0] end_x_d;
  logic [35:0] end_x_e;
  logic [35:0] end_y_a;
  logic [35:0] end_y_b;
  logic [35:0] end_y_c;
  logic [35:0] end_y_d;
  logic [35:0] end_y_e;

  assign end_x_a = compress_18(x_7, term_x[7], term_x[8]);
  assign end_x_b = compress_18(term_x[9], term_x[10], term_x[11]);
  assign end_x_c = compress_18(end_x_a[17:0], end_x_a[35:18], round_x);
  assign end_x_d = compress_18(end_x_c[17:0], end_x_c[35:18], end_x_b[17:0]);
  assign end_x_e = compress_18(end_x_d[17:0], end_x_d[35:18], end_x_b[35:18]);
  assign end_y_a = compress_18(y_7, term_y[7], term_y[8]);
  assign end_y_b = compress_18(term_y[9], term_y[10], term_y[11]);
  assign end_y_c = compress_18(end_y_a[17:0], end_y_a[35:18], round_y);
  assign end_y_d = compress_18(end_y_c[17:0], end_y_c[35:18], end_y_b[17:0]);
  assign end_y_e = compress_18(end_y_d[17:0], end_y_d[35:18], end_y_b[35:18]);

  logic [35:0] end_x_8;
  logic [35:0] end_y_8;

  always_ff @(posedge sample_clk[13]) begin
    end_x_8[17:0] <= end_x_e[17:0];
  end

  always_ff @(posedge sample_clk[14]) begin
    end_x_8[35:18] <= end_x_e[35:18];
  end

  always_ff @(posedge sample_clk[15]) begin
    end_y_8[17:0] <= end_y_e[17:0];
  end

  always_ff @(posedge sample_clk[16]) begin
    end_y_8[35:18] <= end_y_e[35:18];
  end

  // --------------------------------------------------------------------------
  // Cycle 8: final carry and saturation
  // --------------------------------------------------------------------------

  // The outputs are not registered here. Every consumer registers them at
  // the end of cycle 8, so this cycle holds one adder and the broadcast wire.
  logic [17:0] end_x;
  logic [17:0] end_y;

  assign end_x = end_x_8[17:0] + end_x_8[35:18];
  assign end_y = end_y_8[17:0] + end_y_8[35:18];

  always_comb begin
    if (end_x[17] != end_x[16]) begin
      out_i = end_x[17] ? 12'h800 : 12'h7FF;
    end else begin
      out_i = end_x[16:5];
    end
    if (end_y[17] != end_y[16]) begin
      out_q = end_y[17] ? 12'h800 : 12'h7FF;
    end else begin
      out_q = end_y[16:5];
    end
  end

endmodule
