// ============================================================================
// wrappers_tb.sv : SRAM wrapper and model check
// ============================================================================

`timescale 1ns / 1ps

module wrappers_tb;

  logic        clk = 1'b0;
  logic        en0;
  logic        we0;
  logic [3:0]  wmask0;
  logic [8:0]  addr0;
  logic [31:0] wdata0;
  logic [31:0] rdata0;
  logic        en1;
  logic [8:0]  addr1;
  logic [31:0] rdata1;
  logic [31:0] r256_0;
  logic [31:0] r256_1;
  logic [7:0]  r1k_0;
  logic [7:0]  r1k_1;
  logic        gclk;
  logic        gate_en;
  logic        test_en;
  logic        mux_sel;
  logic        mux_out;
  logic        sync_rst_n;
  logic [1:0]  sync_q;
  logic        rst_out_n;
  logic        test_mode;
  int          errors = 0;
  int          gated_edges = 0;

  always #5 clk = ~clk;

  sram_512x32 u_512 (
    .clk    (clk),
    .en0    (en0),
    .we0    (we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .wdata0 (wdata0),
    .rdata0 (rdata0),
    .en1    (en1),
    .addr1  (addr1),
    .rdata1 (rdata1)
  );

  sram_256x32 u_256 (
    .clk    (clk),
    .en0    (en0),
    .we0    (we0),
    .wmask0 (wmask0),
    .addr0  (addr0[7:0]),
    .wdata0 (wdata0),
    .rdata0 (r256_0),
    .en1    (en1),
    .addr1  (addr1[7:0]),
    .rdata1 (r256_1)
  );

  sram_1024x8 u_1k (
    .clk    (clk),
    .en0    (en0),
    .we0    (we0),
    .addr0  ({1'b1, addr0}),
    .wdata0 (wdata0[7:0]),
    .rdata0 (r1k_0),
    .en1    (en1),
    .addr1  ({1'b1, addr1}),
    .rdata1 (r1k_1)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_en),
    .test_enable (test_en),
    .gclk        (gclk)
  );

  clock_mux u_mux (
    .clk0    (1'b0),
    .clk1    (clk),
    .sel     (mux_sel),
    .clk_out (mux_out)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (2'b10),
    .q     (sync_q)
  );

  reset_sync u_rsync (
    .clk       (clk),
    .rst_in_n  (sync_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  always @(posedge gclk) gated_edges++;

  task automatic check(input logic [31:0] got, input logic [31:0] want, input string what);
    if (got !== want) begin
      errors++;
      $display("mismatch %s: got %h want %h", what, got, want);
    end
  endtask

  task automatic port0(input logic en, input logic we, input logic [3:0] mask, input logic [8:0] addr, input logic [31:0] data);
    en0    <= en;
    we0    <= we;
    wmask0 <= mask;
    addr0  <= addr;
    wdata0 <= data;
  endtask

  task automatic port1(input logic en, input logic [8:0] addr);
    en1   <= en;
    addr1 <= addr;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic after_fall();
    @(negedge clk);
    #1;
  endtask

  // Two-state simulators turn X into a value, so undefined reads are checked in
  // four-state runs only.
  logic probe;
  logic four_state;

  initial begin
    probe      = 1'bx;
    four_state = (probe !== 1'b0) && (probe !== 1'b1);
    en0        = 0;
    we0        = 0;
    wmask0     = 4'hf;
    addr0      = 0;
    wdata0     = 0;
    en1        = 0;
    addr1      = 0;
    gate_en    = 0;
    test_en    = 0;
    mux_sel    = 0;
    sync_rst_n = 0;
    test_mode  = 0;
    repeat (2) cycle();

    // full writes of rows 3 and 4
    port0(1, 1, 4'hf, 3, 32'h11223344);
    cycle();
    port0(1, 1, 4'hf, 4, 32'h55667788);
    cycle();

    // masked write of bytes 0 and 2 of row 3, read of row 4 on port 1
    port0(1, 1, 4'b0101, 3, 32'haabbccdd);
    port1(1, 4);
    cycle();
    port0(1, 0, 4'hf, 3, 32'h0);
    port1(1, 3);
    after_fall();
    check(rdata1, 32'h55667788, "port 1 read row 4");
    check(r256_1, 32'h55667788, "256 port 1 read row 4");
    check({24'h0, r1k_1}, 32'h88, "1k port 1 read row 4");
    cycle();
    port0(0, 0, 4'hf, 0, 32'h0);
    port1(0, 0);
    after_fall();
    check(rdata0, 32'h11bb33dd, "port 0 read row 3 after mask");
    check(rdata1, 32'h11bb33dd, "port 1 read row 3 after mask");
    check(r256_0, 32'h11bb33dd, "256 port 0 read row 3");
    check({24'h0, r1k_0}, 32'hdd, "1k port 0 read row 3");
    cycle();

    // collision of a write and a port 1 read of row 4
    port0(1, 1, 4'hf, 4, 32'h01020304);
    port1(1, 4);
    cycle();
    port0(0, 0, 4'hf, 0, 32'h0);
    port1(1, 4);
    after_fall();
    if (four_state) begin
      check(rdata1, 32'hxxxxxxxx, "collision read undefined");
    end
    cycle();
    port1(0, 0);
    after_fall();
    check(rdata1, 32'h01020304, "read after collision write");

    // read data is not held past the next rising edge
    cycle();
    if (four_state) begin
      check(rdata1, 32'hxxxxxxxx, "port 1 idle");
    end

    // clock gate, mux, synchronizers
    gated_edges = 0;
    repeat (4) cycle();
    check(gated_edges, 0, "gate closed");
    gate_en = 1;
    repeat (4) cycle();
    gate_en = 0;
    test_en = 1;
    repeat (3) cycle();
    test_en = 0;
    repeat (3) cycle();
    check(gated_edges, 7, "gate open edges");
    mux_sel = 1;
    after_fall();
    check(mux_out, 0, "mux low");
    cycle();
    check(mux_out, 1, "mux high");
    check(sync_q, 0, "sync in reset");
    check(rst_out_n, 0, "reset sync held");
    sync_rst_n = 1;
    cycle();
    check(sync_q, 0, "sync stage 1");
    check(rst_out_n, 0, "reset sync stage 1");
    cycle();
    check(sync_q, 2'b10, "sync stage 2");
    check(rst_out_n, 1, "reset sync released");
    test_mode = 1;
    sync_rst_n = 0;
    #1;
    check(rst_out_n, 0, "reset sync bypass");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
