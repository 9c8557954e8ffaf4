// ============================================================================
// fb_detector.sv : FB tone search and frequency estimate
// ============================================================================

module fb_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  threshold,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_next,
  input  logic        in_last,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        done,
  output logic        found,
  output logic [11:0] pos,
  output logic        prior,
  output logic [23:0] freq,
  output logic [15:0] metric
);

  // Frame length and window span less one
  localparam logic [11:0] FRAME = 12'd2500;
  localparam logic [11:0] SPAN  = 12'd255;

  // round(atan(2^-k) * 2^24 / (2 pi)), k = 0 in the low word
  localparam logic [351:0] ANGLE = {
    22'd81,      22'd163,     22'd326,     22'd652,
    22'd1304,    22'd2608,    22'd5215,    22'd10430,
    22'd20860,   22'd41718,   22'd83416,   22'd166669,
    22'd332050,  22'd654136,  22'd1238021, 22'd2097152
  };

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic        accept;
  logic        active;
  logic        valid_r;
  logic        first_r;
  logic        last_r;
  logic        valid_1;
  logic        last_1;
  logic        valid_2;
  logic        last_2;
  logic        window_valid_3;
  logic        last_3;
  logic        window_valid_4;
  logic        last_4;
  logic        last_5;
  logic        follows_r;
  logic        frame_start;
  logic        stream_start;
  logic        block_end_valid_2;
  logic [3:0]  blocks;
  logic        window_first;
  logic        window_prior;
  logic        qualified;
  logic        candidate;
  logic        dividing;
  logic [3:0]  divide_step;
  logic        divided;
  logic        take;
  logic        settle;
  logic        keep;
  logic        pending;
  logic [2:0]  pending_age;
  logic        pending_first;
  logic        pending_prior;
  logic        settled;
  logic        report;
  logic        running;
  logic [4:0]  step;
  logic        finish;

  // Samples before the first in_first and after in_last are ignored.
  assign accept       = in_valid & (in_first | active);
  assign frame_start  = valid_r & first_r;
  assign stream_start = frame_start & ~follows_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      valid_r        <= 1'b0;
      first_r        <= 1'b0;
      follows_r      <= 1'b0;
      last_r         <= 1'b0;
      valid_1        <= 1'b0;
      last_1         <= 1'b0;
      valid_2        <= 1'b0;
      last_2         <= 1'b0;
      window_valid_3 <= 1'b0;
      last_3         <= 1'b0;
      window_valid_4 <= 1'b0;
      last_4         <= 1'b0;
      last_5         <= 1'b0;
      candidate      <= 1'b0;
      dividing       <= 1'b0;
      divide_step    <= 4'd0;
      divided        <= 1'b0;
      blocks         <= 4'd0;
      pending        <= 1'b0;
      pending_age    <= 3'd0;
      pending_first  <= 1'b0;
      pending_prior  <= 1'b0;
      settled        <= 1'b0;
      running        <= 1'b0;
      step           <= 5'd0;
      done           <= 1'b0;
      found          <= 1'b0;
    end else begin
      if (accept) begin
        active <= ~in_last;
      end
      valid_r        <= accept;
      first_r        <= accept & in_first;
      last_r         <= accept & in_last;
      if (accept & in_first) begin
        follows_r <= in_next;
      end
      valid_1        <= valid_r;
      last_1         <= last_r;
      valid_2        <= valid_1;
      last_2         <= last_1;
      window_valid_3 <= block_end_valid_2 & (blocks >= 4'd7);
      if (stream_start) begin
        blocks <= 4'd0;
      end else if (block_end_valid_2 && blocks != 4'd8) begin
        blocks <= blocks + 4'd1;
      end
      last_3         <= last_2;
      window_valid_4 <= window_valid_3;
      last_4         <= last_3;
      last_5         <= last_4;
      if (window_valid_4) begin
        candidate <= qualified;
      end
      if (window_valid_3) begin
        dividing    <= 1'b1;
        divide_step <= 4'd0;
      end else if (dividing) begin
        dividing    <= divide_step != 4'd15;
        divide_step <= divide_step + 4'd1;
      end
      divided        <= dividing & (divide_step == 4'd15);

      // A window waits for the 7 windows after it and is dropped if one is larger.
      if (stream_start) begin
        pending <= 1'b0;
      end else if (take) begin
        pending        <= 1'b1;
        pending_age    <= 3'd0;
        pending_first  <= window_first;
        pending_prior  <= window_prior;
      end else if (divided && pending) begin
        pending     <= pending_age != 3'd6;
        pending_age <= pending_age + 3'd1;
      end else if (frame_start) begin
        pending_prior <= 1'b1;
      end
      if (frame_start) begin
        settled <= 1'b0;
      end else if (keep) begin
        settled <= 1'b1;
      end
      if (last_5) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end
      if (running) begin
        step <= step + 5'd1;
      end else begin
        step <= 5'd0;
      end
      done <= finish;
      if (frame_start) begin
        found <= 1'b0;
      end else if (finish) begin
        found <= report;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input register and sample history
  // --------------------------------------------------------------------------

  logic [32:0] input_d;
  logic [32:0] input_q;
  logic [11:0] index_r;
  logic [4:0]  phase_r;
  logic [7:0]  a_r;
  logic [7:0]  b_r;
  logic [31:0] history_q;
  logic [7:0]  a_hist;
  logic [7:0]  b_hist;

  // Blocks run on across frames that follow one another.
  assign input_d = {(in_first && !in_next) ? 5'd0 : phase_r + 5'd1,
                    in_first ? 12'd0 : index_r + 12'd1, in_q[11:4], in_i[11:4]};

  fb_bank #(.WIDTH(33)) u_input (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (accept),
    .d       (input_d),
    .q       (input_q)
  );

  assign a_r     = input_q[7:0];
  assign b_r     = input_q[15:8];
  assign index_r = input_q[27:16];
  assign phase_r = input_q[32:28];

  // Samples n - 1 and n - 2
  fb_bank #(.WIDTH(32)) u_history (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_r),
    .d       ({history_q[15:0], b_r, a_r}),
    .q       (history_q)
  );

  assign a_hist = history_q[23:16];
  assign b_hist = history_q[31:24];

  // --------------------------------------------------------------------------
  // Stage 1: differential products and energy
  // --------------------------------------------------------------------------

  logic signed [15:0] prod_rr;
  logic signed [15:0] prod_ii;
  logic signed [15:0] prod_ir;
  logic signed [15:0] prod_ri;
  logic signed [15:0] prod_aa;
  logic signed [15:0] prod_bb;
  logic [110:0]       stage1_q;
  logic signed [15:0] reg_rr;
  logic signed [15:0] reg_ii;
  logic signed [15:0] reg_ir;
  logic signed [15:0] reg_ri;
  logic        [15:0] reg_aa;
  logic        [15:0] reg_bb;
  logic               include_1;
  logic               block_start_1;
  logic               block_end_1;
  logic [11:0]        index_1;

  assign prod_rr = signed'(a_r) * signed'(a_hist);
  assign prod_ii = signed'(b_r) * signed'(b_hist);
  assign prod_ir = signed'(b_r) * signed'(a_hist);
  assign prod_ri = signed'(a_r) * signed'(b_hist);
  assign prod_aa = signed'(a_r) * signed'(a_r);
  assign prod_bb = signed'(b_r) * signed'(b_r);

  fb_bank #(.WIDTH(111)) u_stage1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_r),
    .d       ({follows_r || index_r >= 12'd2, phase_r == 5'd0, phase_r == 5'd31, index_r,
               prod_bb, prod_aa, prod_ri, prod_ir, prod_ii, prod_rr}),
    .q       (stage1_q)
  );

  assign reg_rr        = stage1_q[15:0];
  assign reg_ii        = stage1_q[31:16];
  assign reg_ir        = stage1_q[47:32];
  assign reg_ri        = stage1_q[63:48];
  assign reg_aa        = stage1_q[79:64];
  assign reg_bb        = stage1_q[95:80];
  assign index_1       = stage1_q[107:96];
  assign block_end_1   = stage1_q[108];
  assign block_start_1 = stage1_q[109];
  assign include_1     = stage1_q[110];

  // --------------------------------------------------------------------------
  // Stage 2: block sums
  // --------------------------------------------------------------------------

  logic signed [21:0] term_r;
  logic signed [21:0] term_i;
  logic        [20:0] term_e;
  logic signed [21:0] acc_r;
  logic signed [21:0] acc_i;
  logic        [20:0] acc_e;
  logic signed [21:0] sum_r;
  logic signed [21:0] sum_i;
  logic        [20:0] sum_e;
  logic [77:0]        stage2_q;
  logic [11:0]        index_2;
  logic               block_end_2;

  always_comb begin
    if (include_1) begin
      term_r = 22'(reg_rr) + 22'(reg_ii);
      term_i = 22'(reg_ir) - 22'(reg_ri);
      term_e = 21'(reg_aa) + 21'(reg_bb);
    end else begin
      term_r = 22'sd0;
      term_i = 22'sd0;
      term_e = 21'd0;
    end
  end

  assign sum_r = block_start_1 ? term_r : acc_r + term_r;
  assign sum_i = block_start_1 ? term_i : acc_i + term_i;
  assign sum_e = block_start_1 ? term_e : acc_e + term_e;

  fb_bank #(.WIDTH(78)) u_stage2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_1),
    .d       ({block_end_1, index_1, sum_e, sum_i, sum_r}),
    .q       (stage2_q)
  );

  assign acc_r       = stage2_q[21:0];
  assign acc_i       = stage2_q[43:22];
  assign acc_e       = stage2_q[64:44];
  assign index_2     = stage2_q[76:65];
  assign block_end_2 = stage2_q[77];

  assign block_end_valid_2 = valid_2 & block_end_2;

  // --------------------------------------------------------------------------
  // Stage 3: block values, window sums and block history
  // --------------------------------------------------------------------------

  logic signed [17:0] block_r;
  logic signed [17:0] block_i;
  logic        [16:0] block_e;
  logic [52:0]        blocks_q [0:7];
  logic signed [17:0] oldest_r;
  logic signed [17:0] oldest_i;
  logic        [16:0] oldest_e;
  logic signed [20:0] window_r;
  logic signed [20:0] window_i;
  logic        [19:0] window_e;
  logic signed [20:0] base_r;
  logic signed [20:0] base_i;
  logic        [19:0] base_e;
  logic signed [20:0] next_r;
  logic signed [20:0] next_i;
  logic        [19:0] next_e;
  logic [11:0]        start;
  logic               start_prior;
  logic [75:0]        window_q;
  logic [11:0]        window_pos;

  assign block_r = acc_r[21:4];
  assign block_i = acc_i[21:4];
  assign block_e = acc_e[20:4];

  // Eight-block history, shifted at each block end
  for (genvar j = 0; j < 8; j++) begin : g_blocks
    if (j == 0) begin : g_head
      fb_bank #(.WIDTH(53)) u_block (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (block_end_valid_2),
        .d       ({block_e, block_i, block_r}),
        .q       (blocks_q[j])
      );
    end else begin : g_tail
      fb_bank #(.WIDTH(53)) u_block (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (block_end_valid_2),
        .d       (blocks_q[j - 1]),
        .q       (blocks_q[j])
      );
    end
  end

  // The history holds an earlier stream's blocks until eight blocks have passed.
  always_comb begin
    if (blocks == 4'd8) begin
      oldest_r = blocks_q[7][17:0];
      oldest_i = blocks_q[7][35:18];
      oldest_e = blocks_q[7][52:36];
    end else begin
      oldest_r = 18'sd0;
      oldest_i = 18'sd0;
      oldest_e = 17'd0;
    end
    if (blocks == 4'd0) begin
      base_r = 21'sd0;
      base_i = 21'sd0;
      base_e = 20'd0;
    end else begin
      base_r = window_r;
      base_i = window_i;
      base_e = window_e;
    end
  end

  assign next_r = base_r + 21'(block_r) - 21'(oldest_r);
  assign next_i = base_i + 21'(block_i) - 21'(oldest_i);
  assign next_e = base_e + 20'(block_e) - 20'(oldest_e);

  // A window that began in the frame before is placed in that frame.
  assign start_prior = index_2 < SPAN;
  assign start       = start_prior ? index_2 + FRAME - SPAN : index_2 - SPAN;

  fb_bank #(.WIDTH(76)) u_window (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (block_end_valid_2),
    .d       ({blocks == 4'd7, start_prior, start, next_e, next_i, next_r}),
    .q       (window_q)
  );

  assign window_r     = window_q[20:0];
  assign window_i     = window_q[41:21];
  assign window_e     = window_q[61:42];
  assign window_pos   = window_q[73:62];
  assign window_prior = window_q[74];
  assign window_first = window_q[75];

  // --------------------------------------------------------------------------
  // Stage 4: sector test and threshold product
  // --------------------------------------------------------------------------

  logic [19:0] magnitude_r;
  logic [21:0] sector_bound;
  logic        sector;
  logic [27:0] threshold_product;
  logic [28:0] stage4_q;
  logic        sector_4;
  logic [27:0] threshold_product_4;

  assign magnitude_r       = window_r[20] ? 20'(-window_r) : window_r[19:0];
  assign sector_bound      = 22'(magnitude_r) + 22'(magnitude_r[19:1]);
  assign sector            = !window_i[20] && (22'(window_i[19:0]) > sector_bound);
  assign threshold_product = threshold * window_e;

  fb_bank #(.WIDTH(29)) u_stage4 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (window_valid_3),
    .d       ({sector, threshold_product}),
    .q       (stage4_q)
  );

  assign sector_4            = stage4_q[28];
  assign threshold_product_4 = stage4_q[27:0];

  // --------------------------------------------------------------------------
  // Stage 5: magnitude test
  // --------------------------------------------------------------------------

  assign qualified = sector_4 & ({1'b0, window_i[19:0], 7'd0} >= threshold_product_4);

  // --------------------------------------------------------------------------
  // Window metric: restoring division, one quotient bit a cycle
  // --------------------------------------------------------------------------

  logic [20:0] remainder;
  logic [15:0] quotient;
  logic        overflow;
  logic        numerator_bit;
  logic [21:0] trial;
  logic [21:0] difference;
  logic        quotient_bit;
  logic [20:0] next_remainder;
  logic [37:0] divide_d;
  logic [37:0] divide_q;

  assign remainder = divide_q[20:0];
  assign quotient  = divide_q[36:21];
  assign overflow  = divide_q[37];

  // The numerator is W_i * 2^14, whose bits below 2^16 are W_i[1:0] and zeros.
  always_comb begin
    case (divide_step)
      4'd0:    numerator_bit = window_i[1];
      4'd1:    numerator_bit = window_i[0];
      default: numerator_bit = 1'b0;
    endcase
  end

  assign trial          = {remainder, numerator_bit};
  assign difference     = trial - 22'(window_e);
  assign quotient_bit   = !difference[21];
  assign next_remainder = quotient_bit ? difference[20:0] : trial[20:0];

  // The window sums hold for 32 cycles at least, so the division reads them directly.
  assign divide_d = window_valid_3 ? {21'(window_i[19:2]) >= 21'(window_e), 16'd0, 21'(window_i[19:2])}
                                   : {overflow, quotient[14:0], quotient_bit, next_remainder};

  fb_bank #(.WIDTH(38)) u_divide (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (window_valid_3 | dividing),
    .d       (divide_d),
    .q       (divide_q)
  );

  // --------------------------------------------------------------------------
  // Pending and settled windows
  // --------------------------------------------------------------------------

  logic [15:0] window_metric;
  logic [68:0] pending_q;
  logic [15:0] pending_metric;
  logic [69:0] settled_q;
  logic [20:0] settled_r;
  logic [19:0] settled_i;
  logic [15:0] settled_metric;
  logic [11:0] settled_pos;
  logic        settled_prior;

  // A larger window replaces the pending one, the earlier one on a tie.
  assign window_metric = overflow ? 16'hFFFF : quotient;
  assign take          = divided & candidate & (!pending || (window_metric > pending_metric));
  assign settle        = divided & !take & pending & (pending_age == 3'd6);
  assign keep          = settle & !pending_first & (!settled || (pending_metric > settled_metric));

  fb_bank #(.WIDTH(69)) u_pending (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take),
    .d       ({window_pos, window_metric, window_i[19:0], window_r}),
    .q       (pending_q)
  );

  assign pending_metric = pending_q[56:41];

  fb_bank #(.WIDTH(70)) u_settled (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (keep),
    .d       ({pending_prior, pending_q}),
    .q       (settled_q)
  );

  assign settled_r      = settled_q[20:0];
  assign settled_i      = settled_q[40:21];
  assign settled_metric = settled_q[56:41];
  assign settled_pos    = settled_q[68:57];
  assign settled_prior  = settled_q[69];

  // A pending window larger than the settled one leaves the frame without a result.
  assign report = settled && !(pending && (pending_metric > settled_metric));

  // --------------------------------------------------------------------------
  // Frequency: CORDIC vectoring, one step a cycle
  // --------------------------------------------------------------------------

  logic signed [24:0] vector_x;
  logic signed [24:0] vector_y;
  logic signed [23:0] vector_z;
  logic signed [24:0] shift_x;
  logic signed [24:0] shift_y;
  logic signed [23:0] angle;
  logic signed [24:0] step_x;
  logic signed [24:0] step_y;
  logic signed [23:0] step_z;
  logic               vector_load;
  logic [73:0]        vector_d;
  logic [73:0]        vector_q;

  assign vector_x = vector_q[24:0];
  assign vector_y = vector_q[49:25];
  assign vector_z = vector_q[73:50];

  assign shift_x = vector_x >>> step[3:0];
  assign shift_y = vector_y >>> step[3:0];
  assign angle   = 24'(ANGLE[22 * step[3:0] +: 22]);

  always_comb begin
    if (vector_y[24]) begin
      step_x = vector_x - shift_y;
      step_y = vector_y + shift_x;
      step_z = vector_z - angle;
    end else begin
      step_x = vector_x + shift_y;
      step_y = vector_y - shift_x;
      step_z = vector_z + angle;
    end
  end

  // Start 16 cycles after last_5, after the last window's pending and settled updates.
  assign vector_load = running & (step == 5'd15);
  assign vector_d    = vector_load ? {24'sd0, -25'(signed'(settled_r)) <<< 2, 25'({1'b0, settled_i}) <<< 2}
                                   : {step_z, step_y, step_x};

  fb_bank #(.WIDTH(74)) u_vector (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (vector_load | (running & step[4])),
    .d       (vector_d),
    .q       (vector_q)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic [52:0] result_d;
  logic [52:0] result_q;
  logic [23:0] freq_result;

  assign finish      = running & (step == 5'd31);
  assign freq_result = 24'(step_z >>> 1);

  always_comb begin
    if (finish && report) begin
      result_d = {settled_prior, settled_pos, freq_result, settled_metric};
    end else begin
      result_d = 53'd0;
    end
  end

  fb_bank #(.WIDTH(53)) u_result (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (finish | frame_start),
    .d       (result_d),
    .q       (result_q)
  );

  assign metric = result_q[15:0];
  assign freq   = result_q[39:16];
  assign pos    = result_q[51:40];
  assign prior  = result_q[52];

endmodule
