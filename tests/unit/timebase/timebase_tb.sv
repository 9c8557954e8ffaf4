// ============================================================================
// timebase_tb.sv : timebase unit test against model vectors
// ============================================================================

`timescale 1ns / 1ps

module timebase_tb;

  localparam int MAX_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wake_in;
  logic        wake;
  logic        fn_load;
  logic [18:0] fn_value;
  logic [7:0]  fn_frames;
  logic        adjust;
  logic [11:0] adjust_qbits;
  logic [9:0]  qbit;
  logic [2:0]  slot;
  logic [10:0] t1;
  logic [4:0]  t2;
  logic [5:0]  t3;
  logic        frame_tick;
  logic        qbit_strobe;
  logic        slot_strobe;
  logic        frame_strobe;

  logic        reset;
  logic [83:0] vectors [MAX_CYCLES];
  logic [39:0] got;
  logic [39:0] want;
  string       path;
  int          count;
  int          errors = 0;
  int          strobes = 0;
  int          frames = 0;

  always #6.41 clk = ~clk;

  timebase u_timebase (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .wake_in      (wake_in),
    .wake         (wake),
    .fn_load      (fn_load),
    .fn_value     (fn_value),
    .fn_frames    (fn_frames),
    .adjust       (adjust),
    .adjust_qbits (adjust_qbits),
    .qbit         (qbit),
    .slot         (slot),
    .t1           (t1),
    .t2           (t2),
    .t3           (t3),
    .frame_tick   (frame_tick),
    .qbit_strobe  (qbit_strobe),
    .slot_strobe  (slot_strobe),
    .frame_strobe (frame_strobe)
  );

  assign got = {wake, qbit, slot, t1, t2, t3, frame_tick, qbit_strobe, slot_strobe, frame_strobe};

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("cycles=%d", count)) begin
      $display("vector file and cycle count not given");
      $display("UNIT FAIL");
      $finish;
    end
    if (count < 1000 || count > MAX_CYCLES) begin
      $display("bad vector file %s", path);
      $display("UNIT FAIL");
      $finish;
    end
    $readmemh(path, vectors, 0, count - 1);

    wake_in      = 1'b0;
    fn_load      = 1'b0;
    fn_value     = 19'd0;
    fn_frames    = 8'd0;
    adjust       = 1'b0;
    adjust_qbits = 12'd0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // inputs after each rising edge, outputs checked at the falling edge
    for (int c = 0; c < count; c++) begin
      {reset, wake_in, fn_load, fn_value, fn_frames, adjust, adjust_qbits} = vectors[c][82:40];
      rst_n = ~reset;
      want  = vectors[c][39:0];
      @(negedge clk);
      if (got !== want) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: got %h want %h", c, got, want);
        end
      end
      strobes += int'(slot_strobe);
      frames  += int'(frame_strobe);
      @(posedge clk);
      #1;
    end

    $display("%0d cycles, %0d slot and %0d frame strobes checked", count, strobes, frames);
    if (errors == 0 && frames >= 5) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
