// ============================================================================
// axi_tb.sv : AXI4-Lite slave protocol, registers and crossings
// ============================================================================

`timescale 1ns/1ps

module axi_tb;
  import serang_pkg::*;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Both clocks start from one event, so axi_clk rises with every other clk edge.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  initial begin
    #6.41;
    forever begin
      clk = !clk;
      #6.41;
    end
  end
  initial begin
    #6.41;
    forever begin
      axi_clk = !axi_clk;
      #12.82;
    end
  end

  logic axi_aresetn = 1'b0;
  logic axi_rst_n;
  int   errors = 0;

  task automatic fail(input string what);
    $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  // two-flop reset synchronizer, as reset_sync does
  logic [1:0] rst_pipe = 2'b00;
  always @(posedge axi_clk) rst_pipe <= {rst_pipe[0], axi_aresetn};
  assign axi_rst_n = rst_pipe[1];

  // --------------------------------------------------------------------------
  // DUT
  // --------------------------------------------------------------------------

  logic [11:0] awaddr = 0;
  logic        awvalid = 0;
  logic        awready;
  logic [31:0] wdata = 0;
  logic [3:0]  wstrb = 0;
  logic        wvalid = 0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 0;
  logic [11:0] araddr = 0;
  logic        arvalid = 0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 0;
  logic        irq;

  logic [REG_CFG_W-1:0] cfg;
  logic                 cmd_toggle;
  logic [3:0]           cmd_code;
  logic                 nbr_req_toggle;
  logic                 nbr_req_write;
  logic [7:0]           nbr_req_addr;
  logic [31:0]          nbr_req_wdata;
  logic                 nbr_ack_toggle = 1'b0;
  logic [31:0]          nbr_ack_rdata = 32'd0;
  logic [REG_STS_W-1:0] status;
  logic [2:0]           evt_toggle = 3'd0;

  axi_slave dut (
    .clk (axi_clk), .rst_n (axi_rst_n), .port_rst_n (axi_aresetn), .scan_en (1'b0),
    .s_axi_awaddr (awaddr), .s_axi_awvalid (awvalid), .s_axi_awready (awready),
    .s_axi_wdata (wdata), .s_axi_wstrb (wstrb), .s_axi_wvalid (wvalid), .s_axi_wready (wready),
    .s_axi_bresp (bresp), .s_axi_bvalid (bvalid), .s_axi_bready (bready),
    .s_axi_araddr (araddr), .s_axi_arvalid (arvalid), .s_axi_arready (arready),
    .s_axi_rdata (rdata), .s_axi_rresp (rresp), .s_axi_rvalid (rvalid), .s_axi_rready (rready),
    .irq (irq),
    .cfg (cfg), .cmd_toggle (cmd_toggle), .cmd_code (cmd_code),
    .nbr_req_toggle (nbr_req_toggle), .nbr_req_write (nbr_req_write),
    .nbr_req_addr (nbr_req_addr), .nbr_req_wdata (nbr_req_wdata),
    .nbr_ack_toggle (nbr_ack_toggle), .nbr_ack_rdata (nbr_ack_rdata),
    .status (status), .evt_toggle (evt_toggle)
  );

  // --------------------------------------------------------------------------
  // Core-side stand-in
  // --------------------------------------------------------------------------

  logic        core_ready = 1'b1;
  logic [31:0] table_mem [0:255];
  int          cmd_count = 0;
  logic [3:0]  last_code = 4'd0;
  logic        cmd_seen = 1'b0;
  int          ack_delay = 3;

  assign status = {8'd32, 13'h0ABC, 8'h5A, 19'h12345, 12'h321, 4'h7, 110'h2AA_5555_0FF0_1234_5678_9ABC_DEF0,
                   32'hCAFE_F00D, 6'h15, 12'd1184, 24'h00_1A2C, 16'h7777, 12'd300, 24'hFF1234,
                   8'd0, 4'd0, 10'd0, core_ready, 4'd0, 1'b0};

  initial begin
    for (int w = 0; w < 256; w++) table_mem[w] = 32'h1000_0000 + w;
  end

  always @(posedge clk) begin
    cmd_seen <= cmd_toggle;
    if (core_ready && (cmd_toggle != cmd_seen)) begin
      cmd_count++;
      last_code <= cmd_code;
    end
  end

  // table requests answered after ack_delay core cycles
  always @(posedge clk) begin
    if (core_ready && (nbr_req_toggle != nbr_ack_toggle)) begin : serve
      logic       write;
      logic [7:0] addr;
      logic [31:0] data;
      write = nbr_req_write;
      addr  = nbr_req_addr;
      data  = nbr_req_wdata;
      repeat (ack_delay) @(posedge clk);
      if (write) table_mem[addr] = data;
      nbr_ack_rdata  <= table_mem[addr];
      nbr_ack_toggle <= !nbr_ack_toggle;
      @(posedge clk);
    end
  end

  // --------------------------------------------------------------------------
  // AXI master tasks
  // --------------------------------------------------------------------------

  task automatic write_split(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int aw_delay, input int w_delay, input logic [1:0] resp_want);
    fork
      begin
        repeat (aw_delay) @(posedge axi_clk);
        awaddr  <= addr;
        awvalid <= 1'b1;
        do @(posedge axi_clk); while (!awready);
        awvalid <= 1'b0;
      end
      begin
        repeat (w_delay) @(posedge axi_clk);
        wdata  <= data;
        wstrb  <= strb;
        wvalid <= 1'b1;
        do @(posedge axi_clk); while (!wready);
        wvalid <= 1'b0;
      end
    join
    bready <= 1'b1;
    do @(posedge axi_clk); while (!bvalid);
    bready <= 1'b0;
    if (bresp != resp_want) fail($sformatf("write %03h: bresp %0d, expected %0d", addr, bresp, resp_want));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] resp_want);
    write_split(addr, data, 4'hF, 0, 0, resp_want);
  endtask

  task automatic read(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] resp_want);
    araddr  <= addr;
    arvalid <= 1'b1;
    do @(posedge axi_clk); while (!arready);
    arvalid <= 1'b0;
    rready  <= 1'b1;
    do @(posedge axi_clk); while (!rvalid);
    rready <= 1'b0;
    if (rresp != resp_want) fail($sformatf("read %03h: rresp %0d, expected %0d", addr, rresp, resp_want));
    if (rdata !== want) fail($sformatf("read %03h: %08h, expected %08h", addr, rdata, want));
  endtask

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------

  logic [31:0] rdata_held;
  logic        rvalid_d = 1'b0;
  logic        bvalid_d = 1'b0;
  logic        rready_d = 1'b0;
  logic        bready_d = 1'b0;
  always @(posedge axi_clk) begin
    if (rvalid_d && !rready_d && axi_aresetn && (!rvalid || (rdata != rdata_held))) fail("read data changed before it was taken");
    if (bvalid_d && !bready_d && axi_aresetn && !bvalid) fail("write response dropped before it was taken");
    rvalid_d   <= rvalid && axi_aresetn;
    bvalid_d   <= bvalid && axi_aresetn;
    rready_d   <= rready;
    bready_d   <= bready;
    rdata_held <= rdata;
    if (!axi_aresetn && (awready || wready || arready || bvalid || rvalid)) fail("handshake flag high in reset");
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int count0;

  initial begin
    repeat (20) @(posedge axi_clk);
    if (awready || wready || arready) fail("ready while in reset");
    axi_aresetn <= 1'b1;
    @(posedge axi_clk);
    if (awready) fail("awready before the synchronized reset released");
    repeat (3) @(posedge axi_clk);

    // reset values and read-only registers
    read(12'h000, 32'h5341_0120, OKAY);
    read(12'h004, 32'h0000_0000, OKAY);
    read(12'h018, 32'h0401_0C40, OKAY);
    read(12'h008, 32'h0000_0000, OKAY);
    read(12'h00C, 32'h0000_0020, OKAY);
    read(12'h010, 32'h0000_0000, OKAY);
    read(12'h020, 32'hFFFF_1234, OKAY);
    read(12'h024, 32'h7777_012C, OKAY);
    read(12'h028, 32'h0000_1A2C, OKAY);
    read(12'h030, 32'h0001_54A0, OKAY);
    read(12'h034, 32'hCAFE_F00D, OKAY);
    read(12'h038, 32'hFF9B_FEF0, OKAY);
    read(12'h04C, 32'h0321_0007, OKAY);
    read(12'h050, 32'h5A01_2345, OKAY);
    read(12'h054, 32'h0000_0ABC, OKAY);
    if (cfg != {8'd4, 4'd1, 8'd12, 8'h40, 8'h00}) fail("cfg reset value");

    // unmapped addresses
    read(12'h01C, 32'h0, SLVERR);
    read(12'h02C, 32'h0, SLVERR);
    read(12'h058, 32'h0, SLVERR);
    read(12'h100, 32'h0, SLVERR);
    read(12'h800, 32'h0, SLVERR);
    read(12'hFFC, 32'h0, SLVERR);
    write(12'h01C, 32'h1, SLVERR);
    write(12'hC00, 32'h1, SLVERR);
    write(12'h00C, 32'hFFFF_FFFF, OKAY);
    read(12'h00C, 32'h0000_0020, OKAY);

    // independent address and data channels
    write_split(12'h004, 32'h0000_00A5, 4'hF, 0, 4, OKAY);
    read(12'h004, 32'h0000_00A5, OKAY);
    write_split(12'h004, 32'h0000_005A, 4'h1, 5, 0, OKAY);
    read(12'h004, 32'h0000_005A, OKAY);
    write_split(12'h018, 32'hFF0F_F0FF, 4'h8, 2, 2, OKAY);
    read(12'h018, 32'hFF0F_F0FF, OKAY);
    if (cfg != {8'hFF, 4'hF, 8'hF0, 8'hFF, 8'h5A}) fail("cfg after writes");
    write_split(12'h004, 32'h0000_0011, 4'h0, 0, 0, OKAY);
    read(12'h004, 32'h0000_005A, OKAY);

    // command
    count0 = cmd_count;
    write(12'h008, 32'h0000_0003, OKAY);
    repeat (4) @(posedge clk);
    if ((cmd_count != count0 + 1) || (last_code != 4'd3)) fail("command not seen once");
    write(12'h008, 32'h0000_0005, OKAY);
    repeat (4) @(posedge clk);
    if ((cmd_count != count0 + 2) || (last_code != 4'd5)) fail("second command");

    // neighbor table
    write(12'h400 + 12'(4 * 37), 32'hDEAD_BEEF, OKAY);
    if (table_mem[37] != 32'hDEAD_BEEF) fail("table write");
    read(12'h400 + 12'(4 * 37), 32'hDEAD_BEEF, OKAY);
    read(12'h7FC, 32'h1000_00FF, OKAY);
    ack_delay = 9;
    read(12'h400, 32'h1000_0000, OKAY);
    ack_delay = 3;

    // read and write ready in the same cycle: the write goes first
    fork
      write(12'h004, 32'h0000_00C3, OKAY);
      read(12'h004, 32'h0000_00C3, OKAY);
    join
    fork
      write(12'h408, 32'h1234_5678, OKAY);
      read(12'h408, 32'h1234_5678, OKAY);
    join

    // backpressure on both responses
    awaddr  <= 12'h014;
    awvalid <= 1'b1;
    wdata   <= 32'h7;
    wstrb   <= 4'hF;
    wvalid  <= 1'b1;
    @(posedge axi_clk);
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    repeat (6) @(posedge axi_clk);
    if (!bvalid || (bresp != OKAY)) fail("bvalid not held");
    bready <= 1'b1;
    @(posedge axi_clk);
    bready <= 1'b0;
    read(12'h014, 32'h7, OKAY);

    // events, interrupt, write-one-to-clear
    @(negedge clk);
    evt_toggle[0] = !evt_toggle[0];
    repeat (8) @(posedge axi_clk);
    read(12'h010, 32'h1, OKAY);
    if (!irq) fail("irq");
    write(12'h010, 32'h1, OKAY);
    repeat (2) @(posedge axi_clk);
    if (irq) fail("irq after clear");
    read(12'h010, 32'h0, OKAY);
    fork
      write(12'h010, 32'h4, OKAY);
      begin
        wait (dut.reg_wr_en);
        @(negedge axi_clk);
        evt_toggle[2] = !evt_toggle[2];
      end
    join
    repeat (6) @(posedge axi_clk);
    read(12'h010, 32'h4, OKAY);
    write(12'h010, 32'h4, OKAY);

    // core domain in reset
    core_ready = 1'b0;
    repeat (2) @(posedge axi_clk);
    count0 = cmd_count;
    write(12'h008, 32'h1, SLVERR);
    write(12'h404, 32'h1, SLVERR);
    read(12'h404, 32'h0, SLVERR);
    evt_toggle[1] = !evt_toggle[1];
    repeat (4) @(posedge axi_clk);
    read(12'h010, 32'h0, OKAY);
    core_ready = 1'b1;
    repeat (4) @(posedge clk);
    if (cmd_count != count0) fail("command taken while the core was in reset");
    fork
      read(12'h400 + 12'(4 * 9), 32'h0, SLVERR);
      begin
        wait (nbr_req_toggle != nbr_ack_toggle);
        @(posedge clk);
        core_ready = 1'b0;
        repeat (20) @(posedge clk);
      end
    join
    core_ready = 1'b1;
    repeat (20) @(posedge clk);

    // AXI reset in the middle of a table write, then an access at once
    awaddr  <= 12'h400 + 12'(4 * 200);
    awvalid <= 1'b1;
    wdata   <= 32'hAAAA_5555;
    wstrb   <= 4'hF;
    wvalid  <= 1'b1;
    wait (nbr_req_toggle != nbr_ack_toggle);
    axi_aresetn <= 1'b0;
    awvalid     <= 1'b0;
    wvalid      <= 1'b0;
    repeat (16) @(posedge axi_clk);
    axi_aresetn <= 1'b1;
    wait (axi_rst_n);
    read(12'h004, 32'h0, OKAY);
    read(12'h400 + 12'(4 * 200), (table_mem[200] == 32'hAAAA_5555) ? 32'hAAAA_5555 : 32'h1000_00C8, OKAY);
    write(12'h400 + 12'(4 * 201), 32'h0BAD_CAFE, OKAY);
    read(12'h400 + 12'(4 * 201), 32'h0BAD_CAFE, OKAY);
    read(12'h010, 32'h0, OKAY);

    repeat (10) @(posedge axi_clk);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
