// ============================================================================
// timebase.sv : quarter-bit, timeslot and TDMA frame counters
// ============================================================================

module timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // wake
  input  logic        wake_in,
  output logic        wake,

  // corrections
  input  logic        fn_load,
  input  logic [18:0] fn_value,
  input  logic [7:0]  fn_frames,
  input  logic        adjust,
  input  logic [11:0] adjust_qbits,

  // counters
  output logic [9:0]  qbit,
  output logic [2:0]  slot,
  output logic [10:0] t1,
  output logic [4:0]  t2,
  output logic [5:0]  t3,
  output logic        frame_tick,

  // port strobes
  output logic        qbit_strobe,
  output logic        slot_strobe,
  output logic        frame_strobe
);

  localparam logic [6:0]  PRESCALE_LAST = 7'd71;
  localparam logic [9:0]  QBIT_LAST     = 10'd624;
  localparam logic [10:0] QBITS_LESS    = 11'(-625);

  logic        qbit_end;
  logic        slot_end;
  logic        boundary;

  // --------------------------------------------------------------------------
  // Wake
  // --------------------------------------------------------------------------

  logic wake_reg;
  logic wake_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_reg  <= 1'b0;
      wake_prev <= 1'b0;
    end else begin
      wake_reg  <= wake_in;
      wake_prev <= wake_reg;
    end
  end

  assign wake = wake_reg & ~wake_prev;

  // --------------------------------------------------------------------------
  // Prescaler
  // --------------------------------------------------------------------------

  logic [6:0] prescale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 7'd0;
    end else if (qbit_end) begin
      prescale <= 7'd0;
    end else begin
      prescale <= prescale + 7'd1;
    end
  end

  assign qbit_end = (prescale == PRESCALE_LAST);
  assign slot_end = qbit_end & (qbit == QBIT_LAST);
  assign boundary = slot_end & (slot == 3'd7);

  // --------------------------------------------------------------------------
  // Correction pipeline
  // --------------------------------------------------------------------------

  logic        adjust1;
  logic        adjust2;
  logic        positive;
  logic [12:0] rest_next;
  logic        shift_half;
  logic [11:0] shift_rest;
  logic [11:0] rest_2;
  logic [11:0] less_1;
  logic [11:0] less_2;
  logic [9:0]  remainder;
  logic [10:0] remainder_less;
  logic [2:0]  split_slots;
  logic [2:0]  shift_slots;
  logic [9:0]  shift_qbits;
  logic [10:0] shift_qbits_less;
  logic        shift_clk;
  logic        split_clk;
  logic        split_clk_less;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust1 <= 1'b0;
      adjust2 <= 1'b0;
    end else begin
      adjust1 <= adjust;
      adjust2 <= adjust1;
    end
  end

  // stage 1: D = (-a) mod 5000 as D div 2500 and D mod 2500. A positive a
  // gives D = 5000 - a, and any other a gives D = -a, below 2500.
  assign positive  = ~adjust_qbits[11] & (|adjust_qbits[10:0]);
  assign rest_next = (positive ? 13'd2500 : 13'd0) - {adjust_qbits[11], adjust_qbits};

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (adjust),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_half <= positive;
    shift_rest <= rest_next[11:0];
  end

  // stage 2: D div 625 and D mod 625 by restoring division, with
  // (D mod 625) - 625 beside it for the carry select of stage 3
  assign split_slots[2] = shift_half;
  assign split_slots[1] = (shift_rest >= 12'd1250);
  assign rest_2         = split_slots[1] ? shift_rest - 12'd1250 : shift_rest;
  assign less_1         = rest_2 - 12'd625;
  assign less_2         = rest_2 - 12'd1250;
  assign split_slots[0] = ~less_1[11];
  assign remainder      = split_slots[0] ? less_1[9:0] : rest_2[9:0];
  assign remainder_less = split_slots[0] ? less_2[10:0] : less_1[10:0];

  clock_gate u_split_gate (
    .clk         (clk),
    .enable      (adjust1),
    .test_enable (scan_en),
    .gclk        (split_clk)
  );

  clock_gate u_split_gate_less (
    .clk         (clk),
    .enable      (adjust1),
    .test_enable (scan_en),
    .gclk        (split_clk_less)
  );

  always_ff @(posedge split_clk) begin
    shift_slots <= split_slots;
    shift_qbits <= remainder;
  end

  always_ff @(posedge split_clk_less) begin
    shift_qbits_less <= remainder_less;
  end

  // --------------------------------------------------------------------------
  // Quarter bit and timeslot
  // --------------------------------------------------------------------------

  logic [9:0]  add_qbits;
  logic [10:0] add_qbits_less;
  logic [2:0]  add_slots;
  logic [9:0]  qbit_sum;
  logic [10:0] qbit_sum_less;
  logic        qbit_carry;
  logic        position_clk;

  // Stage 3 adds the correction to the count. Both sums are formed at once,
  // and the one less 625 is taken when it is not negative.
  assign add_qbits      = adjust2 ? shift_qbits : 10'd0;
  assign add_qbits_less = adjust2 ? shift_qbits_less : QBITS_LESS;
  assign add_slots      = adjust2 ? shift_slots : 3'd0;
  assign qbit_sum       = qbit + add_qbits + {9'd0, qbit_end};
  assign qbit_sum_less  = {1'b0, qbit} + add_qbits_less + {10'd0, qbit_end};
  assign qbit_carry     = ~qbit_sum_less[10];

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (qbit_end | adjust2),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      qbit <= 10'd0;
      slot <= 3'd0;
    end else begin
      qbit <= qbit_carry ? qbit_sum_less[9:0] : qbit_sum;
      slot <= slot + add_slots + {2'd0, qbit_carry};
    end
  end

  // --------------------------------------------------------------------------
  // Frame counters
  // --------------------------------------------------------------------------

  logic [8:0] pending;
  logic       stepping;
  logic       advance;
  logic       t2_last;
  logic       t3_last;
  logic       t1_load;
  logic       frame_load;
  logic       pending_load;
  logic       t1_clk;
  logic       t23_clk;
  logic       pending_clk;

  assign stepping     = (pending != 9'd0);
  assign advance      = boundary | stepping;
  assign t2_last      = (t2 >= 5'd25);
  assign t3_last      = (t3 >= 6'd50);
  assign t1_load      = fn_load | (advance & t2_last & t3_last);
  assign frame_load   = fn_load | advance;
  assign pending_load = fn_load | (stepping & ~boundary);

  clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (t1_load),
    .test_enable (scan_en),
    .gclk        (t1_clk)
  );

  clock_gate u_t23_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gclk        (t23_clk)
  );

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge t1_clk or negedge rst_n) begin
    if (!rst_n) begin
      t1 <= 11'd0;
    end else if (fn_load) begin
      t1 <= fn_value[18:8];
    end else begin
      t1 <= t1 + 11'd1;
    end
  end

  // T3 = 10 T3' + 1 for a loaded SB frame
  always_ff @(posedge t23_clk or negedge rst_n) begin
    if (!rst_n) begin
      t2 <= 5'd0;
      t3 <= 6'd0;
    end else if (fn_load) begin
      t2 <= fn_value[7:3];
      t3 <= {fn_value[2:0], 3'd0} + {2'd0, fn_value[2:0], 1'b0} + 6'd1;
    end else begin
      t2 <= t2_last ? 5'd0 : t2 + 5'd1;
      t3 <= t3_last ? 6'd0 : t3 + 6'd1;
    end
  end

  // A count boundary during stepping takes the place of one step.
  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 9'd0;
    end else if (fn_load) begin
      pending <= {1'b0, fn_frames} + {8'd0, boundary};
    end else begin
      pending <= pending - 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Strobes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qbit_strobe  <= 1'b0;
      slot_strobe  <= 1'b0;
      frame_strobe <= 1'b0;
      frame_tick   <= 1'b0;
    end else begin
      qbit_strobe  <= qbit_end;
      slot_strobe  <= slot_end;
      frame_strobe <= boundary;
      frame_tick   <= boundary;
    end
  end

endmodule
