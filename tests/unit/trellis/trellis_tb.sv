// ============================================================================
// trellis_tb.sv : trellis equalizer against the model's vectors
// ============================================================================

`timescale 1ns / 1ps

module trellis_tb;

  localparam int RECORD    = 1 + 10 + 2 * 152 + 2 + 2 * 78;
  localparam int MAX_CASES = 8;
  localparam int TAPS      = 1;
  localparam int SAMPLES   = 11;
  localparam int EXPECTED  = 11 + 2 * 152;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         taps_load;
  logic [109:0] taps;
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [11:0]  in_i;
  logic [11:0]  in_q;
  logic         soft_we;
  logic [9:0]   soft_addr;
  logic [7:0]   soft_data;
  logic         done;
  logic [3:0]   state;
  logic [11:0]  metric;

  logic [31:0]  vectors [0:1 + RECORD * MAX_CASES];

  always #6.41 clk = ~clk;

  trellis dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .taps_load (taps_load),
    .taps      (taps),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_i      (in_i),
    .in_q      (in_q),
    .soft_we   (soft_we),
    .soft_addr (soft_addr),
    .soft_data (soft_data),
    .done      (done),
    .state     (state),
    .metric    (metric)
  );

  // --------------------------------------------------------------------------
  // Soft write checker
  // --------------------------------------------------------------------------

  int base;
  int writes;
  int errors;
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && soft_we) begin
      if (writes >= 78) begin
        $display("extra soft write at address %0d", soft_addr);
        errors = errors + 1;
      end else if (soft_addr !== vectors[base + EXPECTED + 2 + 2 * writes][9:0]
                   || soft_data !== vectors[base + EXPECTED + 3 + 2 * writes][7:0]) begin
        $display("write %0d: address %0d data %0d, expected %0d %0d", writes, soft_addr,
                 $signed(soft_data), vectors[base + EXPECTED + 2 + 2 * writes],
                 $signed(vectors[base + EXPECTED + 3 + 2 * writes][7:0]));
        errors = errors + 1;
      end
      writes = writes + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic idle_inputs();
    taps_load = 1'b0;
    in_valid  = 1'b0;
    in_first  = 1'b0;
    in_last   = 1'b0;
    in_i      = 12'hxxx;
    in_q      = 12'hxxx;
    taps      = 'x;
  endtask

  task automatic run_case(input int index);
    int gaps;
    int start;
    int k;
    base   = 1 + RECORD * index;
    writes = 0;
    gaps   = vectors[base];

    @(negedge clk);
    taps_load = 1'b1;
    for (int i = 0; i < 10; i++) begin
      taps[11*i +: 11] = vectors[base + TAPS + i][10:0];
    end
    start = cycle;
    @(negedge clk);
    idle_inputs();

    // sample 0 in cycle L + 6, the earliest allowed
    repeat (5) @(negedge clk);
    k = 0;
    while (k < 152) begin
      if (gaps != 0 && ($urandom % 4) == 0) begin
        idle_inputs();
      end else begin
        in_valid = 1'b1;
        in_first = (k == 0);
        in_last  = (k == 151);
        in_i     = vectors[base + SAMPLES + 2 * k][11:0];
        in_q     = vectors[base + SAMPLES + 2 * k + 1][11:0];
        k = k + 1;
      end
      @(negedge clk);
    end
    idle_inputs();

    fork
      begin
        @(posedge done);
      end
      begin
        repeat (1000) @(negedge clk);
        $display("case %0d: no done", index);
        errors = errors + 1;
      end
    join_any
    disable fork;
    @(negedge clk);

    if (writes != 78) begin
      $display("case %0d: %0d soft writes", index, writes);
      errors = errors + 1;
    end
    if (state !== vectors[base + EXPECTED][3:0] || metric !== vectors[base + EXPECTED + 1][11:0]) begin
      $display("case %0d: state %0d metric %0d, expected %0d %0d", index, state, metric,
               vectors[base + EXPECTED], vectors[base + EXPECTED + 1]);
      errors = errors + 1;
    end
    $display("case %0d: gaps %0d, done %0d cycles after taps_load, state %0d metric %0d",
             index, gaps, cycle - start - 1, state, metric);
  endtask

  initial begin
    int cases;
    errors = 0;
    cycle  = 0;
    $readmemh(`VECTOR_FILE, vectors);
    cases = vectors[0];
    idle_inputs();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (soft_we !== 1'b0 || done !== 1'b0 || state !== 4'd0 || metric !== 12'd0) begin
      $display("outputs not cleared by reset");
      errors = errors + 1;
    end

    for (int c = 0; c < cases; c++) begin
      run_case(c);
      repeat (3) @(negedge clk);
    end

    if (errors == 0 && cases > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
