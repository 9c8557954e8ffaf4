// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS = 8;
  localparam int    MARGIN = 256;
  localparam int    DEPTH  = 8192;
  localparam real   PERIOD = 50.0;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  reg         clk;
  reg         rst_n;
  reg         test_mode;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;
  reg         sample_clk;
  reg         sample_rst_n;
  reg  [11:0] rx_i;
  reg  [11:0] rx_q;
  reg         rx_valid;
  reg         axi_clk;
  reg         axi_aresetn;
  reg  [11:0] s_axi_awaddr;
  reg         s_axi_awvalid;
  wire        s_axi_awready;
  reg  [31:0] s_axi_wdata;
  reg  [3:0]  s_axi_wstrb;
  reg         s_axi_wvalid;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  reg         s_axi_bready;
  reg  [11:0] s_axi_araddr;
  reg         s_axi_arvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  reg         s_axi_rready;
  wire        irq;
  reg         tb_wake;
  wire        tb_qbit_strobe;
  wire        tb_slot_strobe;
  wire        tb_frame_strobe;
  wire [63:0] handoff_data;
  wire        handoff_valid;
  wire        handoff_last;
  reg         handoff_ready;
  wire [7:0]  soft_data;
  wire        soft_valid;
  wire        soft_last;
  reg         soft_ready;
  reg  [18:0] fn_data;
  reg         fn_valid;
  wire        fn_ready;

  serang_acq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sample_clk      (sample_clk),
    .sample_rst_n    (sample_rst_n),
    .rx_i            (rx_i),
    .rx_q            (rx_q),
    .rx_valid        (rx_valid),
    .axi_clk         (axi_clk),
    .axi_aresetn     (axi_aresetn),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .irq             (irq),
    .tb_wake         (tb_wake),
    .tb_qbit_strobe  (tb_qbit_strobe),
    .tb_slot_strobe  (tb_slot_strobe),
    .tb_frame_strobe (tb_frame_strobe),
    .handoff_data    (handoff_data),
    .handoff_valid   (handoff_valid),
    .handoff_last    (handoff_last),
    .handoff_ready   (handoff_ready),
    .soft_data       (soft_data),
    .soft_valid      (soft_valid),
    .soft_last       (soft_last),
    .soft_ready      (soft_ready),
    .fn_data         (fn_data),
    .fn_valid        (fn_valid),
    .fn_ready        (fn_ready)
  );

  // --------------------------------------------------------------------------
  // Shift clock
  // --------------------------------------------------------------------------

  initial clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int longest;
  int given;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), given) || given < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", k, k);
        $finish;
      end
      length[k] = given;
      if (length[k] > longest) longest = length[k];
    end
    if (longest + MARGIN >= DEPTH) begin
      $display("SCAN FAIL: chains of %0d flip-flops exceed the record of %0d bits", longest, DEPTH);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------

  // One 32-bit Galois LFSR a chain, each from its own seed
  reg [31:0] lfsr [CHAINS];
  reg        sent [CHAINS][DEPTH];
  int        compared   [CHAINS];
  int        mismatches [CHAINS];
  int        unknowns   [CHAINS];
  int        failures;

  function automatic [31:0] lfsr_next(input [31:0] state);
    lfsr_next = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    rst_n         = 1'b1;
    sample_rst_n  = 1'b1;
    axi_aresetn   = 1'b1;
    sample_clk    = 1'b0;
    axi_clk       = 1'b0;
    rx_i          = '0;
    rx_q          = '0;
    rx_valid      = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    tb_wake       = 1'b0;
    handoff_ready = 1'b0;
    soft_ready    = 1'b0;
    fn_data       = '0;
    fn_valid      = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k]       = 32'h1ACE_0000 + 32'h0111_1357 * (k + 1);
      compared[k]   = 0;
      mismatches[k] = 0;
      unknowns[k]   = 0;
    end

    // Bit j is driven before rising edge j + 1 and leaves the chain after
    // rising edge j + length, so the check runs at the falling edges.
    #(PERIOD / 4.0);
    for (int edge_count = 0; edge_count <= longest + MARGIN; edge_count++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_count >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) begin
            unknowns[k]++;
          end else if (scan_out[k] !== sent[k][edge_count - length[k]]) begin
            mismatches[k]++;
            if (mismatches[k] <= 3) begin
              $display("chain %0d: bit %0d came out %b after %0d edges, sent %b",
                       k, edge_count - length[k], scan_out[k], edge_count, sent[k][edge_count - length[k]]);
            end
          end
        end
        scan_in[k] = lfsr[k][0];
        sent[k][edge_count] = lfsr[k][0];
        lfsr[k] = lfsr_next(lfsr[k]);
      end
      @(negedge clk);
    end

    // Verdict
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flip-flops, %0d bits compared, %0d mismatched, %0d unknown",
               k, length[k], compared[k], mismatches[k], unknowns[k]);
      if (mismatches[k] != 0 || unknowns[k] != 0 || compared[k] < MARGIN) failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shifted", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
