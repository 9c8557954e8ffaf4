// ============================================================================
// fb_detector_tb.sv : FB detector against the model's frames
// ============================================================================

`timescale 1ns / 1ps

module fb_detector_tb;

  localparam int MAX_WORDS    = 120000;
  localparam int DONE_LATENCY = 39;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [7:0]  threshold;
  logic        in_valid;
  logic        in_first;
  logic        in_next;
  logic        in_last;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        done;
  logic        found;
  logic [11:0] pos;
  logic        prior;
  logic [23:0] freq;
  logic [15:0] metric;

  logic [31:0] words [0:MAX_WORDS - 1];

  always #6.41 clk = ~clk;

  fb_detector dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .threshold (threshold),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_next   (in_next),
    .in_last   (in_last),
    .in_i      (in_i),
    .in_q      (in_q),
    .done      (done),
    .found     (found),
    .pos       (pos),
    .prior     (prior),
    .freq      (freq),
    .metric    (metric)
  );

  // --------------------------------------------------------------------------
  // Cycle count and done check
  // --------------------------------------------------------------------------

  int cycle;
  int last_cycle;
  int done_count;
  int errors;

  initial begin
    cycle      = 0;
    done_count = 0;
    last_cycle = -1000;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && done) begin
      done_count = done_count + 1;
      if (cycle - last_cycle != DONE_LATENCY) begin
        $display("done %0d cycles after in_last, expected %0d", cycle - last_cycle, DONE_LATENCY);
        errors = errors + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
      in_i     <= 12'hxxx;
      in_q     <= 12'hxxx;
    end
  endtask

  task automatic send(input logic [11:0] i, input logic [11:0] q, input logic first, input logic last);
    @(posedge clk);
    in_valid <= 1'b1;
    in_first <= first;
    in_last  <= last;
    in_i     <= i;
    in_q     <= q;
    if (last) begin
      last_cycle <= cycle + 1;
    end
  endtask

  task automatic check(input int frame, input int word);
    if (found !== words[word][0] || pos !== words[word + 1][11:0] || freq !== words[word + 2][23:0] ||
        metric !== words[word + 3][15:0] || prior !== words[word + 4][0]) begin
      $display("frame %0d: got found %0d pos %0d prior %0d freq %h metric %0d, expected found %0d pos %0d prior %0d freq %h metric %0d",
               frame, found, pos, prior, freq, metric, words[word][0], words[word + 1][11:0], words[word + 4][0],
               words[word + 2][23:0], words[word + 3][15:0]);
      errors = errors + 1;
    end
  endtask

  int frames;
  int word;
  int count;
  int gap;
  int dones_before;

  initial begin
    $readmemh({`VECTOR_DIR, "/frames.hex"}, words);
    errors    = 0;
    rst_n     = 1'b0;
    in_valid  = 1'b0;
    in_first  = 1'b0;
    in_next   = 1'b0;
    in_last   = 1'b0;
    in_i      = 12'h000;
    in_q      = 12'h000;
    threshold = 8'd0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // samples before the first in_first are ignored
    repeat (40) begin
      @(posedge clk);
      in_valid <= 1'b1;
      in_i     <= 12'h3A5;
      in_q     <= 12'h1C7;
    end
    idle(40);
    if (done_count != 0 || found !== 1'b0) begin
      $display("results before the first frame");
      errors = errors + 1;
    end

    frames = words[0];
    word   = 1;
    for (int f = 0; f < frames; f++) begin
      threshold    <= words[word][7:0];
      count        = words[word + 1];
      in_next      <= words[word + 2][0];
      word         = word + 3;
      dones_before = done_count;
      for (int n = 0; n < count; n++) begin
        gap = words[word];
        idle(gap);
        send(words[word + 1][11:0], words[word + 2][11:0], n == 0, n == count - 1);
        word = word + 3;
        if (n == 3 && (found !== 1'b0 || pos !== 12'd0 || prior !== 1'b0 || freq !== 24'd0 || metric !== 16'd0)) begin
          $display("frame %0d: results not cleared by in_first", f);
          errors = errors + 1;
        end
      end
      idle(DONE_LATENCY + 2);
      if (done_count != dones_before + 1) begin
        $display("frame %0d: %0d done pulses", f, done_count - dones_before);
        errors = errors + 1;
      end
      check(f, word);

      // results hold until the next in_first
      idle(30);
      check(f, word);
      word = word + 5;
    end

    $display("fb_detector: %0d frames, %0d errors", frames, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish(0);
  end

  initial begin
    #5000000;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish(0);
  end

endmodule
