// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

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
  // Control outputs
  // --------------------------------------------------------------------------

  wire [23:0] control = {
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq,
    tb_qbit_strobe, tb_slot_strobe, tb_frame_strobe,
    handoff_valid, handoff_last, soft_valid, soft_last, fn_ready,
    scan_out, 2'b00
  };

  // Bit names in the order of the concatenation above, most significant first.
  function [127:0] control_name(input integer bit_index);
    case (bit_index)
      23:      control_name = "s_axi_awready";
      22:      control_name = "s_axi_wready";
      21:      control_name = "s_axi_bvalid";
      20:      control_name = "s_axi_arready";
      19:      control_name = "s_axi_rvalid";
      18:      control_name = "irq";
      17:      control_name = "tb_qbit_strobe";
      16:      control_name = "tb_slot_strobe";
      15:      control_name = "tb_frame_strobe";
      14:      control_name = "handoff_valid";
      13:      control_name = "handoff_last";
      12:      control_name = "soft_valid";
      11:      control_name = "soft_last";
      10:      control_name = "fn_ready";
      default: control_name = "scan_out";
    endcase
  endfunction

  integer failures;
  integer checked;
  reg     checking;

  // Every control bit is read before each rising edge of clk while a check
  // window is open.
  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^control === 1'bx) begin
        report_unknown();
      end
    end
  end

  task report_unknown;
    integer k;
    begin
      for (k = 2; k < 24; k = k + 1) begin
        if (control[k] !== 1'b0 && control[k] !== 1'b1) begin
          failures = failures + 1;
          if (failures <= 20)
            $display("XCHECK FAIL %0.1f ns: %0s is %b", $realtime, control_name(k), control[k]);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // axi_clk rises on alternate rising edges of clk, and sample_clk runs
  // asynchronously at one sixth of clk with a small frequency offset.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    #6.41;
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #6.41;
      clk = 1'b0;
      #6.41;
    end
  end

  initial begin
    sample_clk = 1'b0;
    #17.3;
    forever begin
      sample_clk = 1'b1;
      #38.462;
      sample_clk = 1'b0;
      #38.462;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task window(input integer cycles);
    begin
      checking = 1'b1;
      repeat (cycles) @(posedge clk);
      checking = 1'b0;
    end
  endtask

  initial begin
    failures = 0;
    checked = 0;
    checking = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    sample_rst_n = 1'b0;
    rx_i = 12'h000;
    rx_q = 12'h000;
    rx_valid = 1'b0;
    s_axi_awaddr = 12'h000;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    tb_wake = 1'b0;
    handoff_ready = 1'b1;
    soft_ready = 1'b1;
    fn_data = 19'h0;
    fn_valid = 1'b0;

    // all resets together, from the unknown power-up state
    repeat (40) @(posedge clk);
    window(8);
    #1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    sample_rst_n = 1'b1;
    window(400);

    // each reset alone
    #1;
    rst_n = 1'b0;
    window(40);
    #1;
    rst_n = 1'b1;
    window(200);

    #1;
    axi_aresetn = 1'b0;
    window(40);
    #1;
    axi_aresetn = 1'b1;
    window(200);

    #1;
    sample_rst_n = 1'b0;
    window(40);
    #1;
    sample_rst_n = 1'b1;
    window(200);

    if (failures == 0 && checked > 0) begin
      $display("XCHECK PASS: %0d cycles, no unknown control output", checked);
    end
    else begin
      $display("XCHECK FAIL: %0d unknown control bits in %0d cycles", failures, checked);
    end
    $finish;
  end

endmodule
