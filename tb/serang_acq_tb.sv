// ============================================================================
// serang_acq_tb.sv : top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module serang_acq_tb;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string   test_name;
  int      seed;
  real     period_ns;
  real     sample_period_ns;
  real     sample_phase_ns;
  int      sample_ppm;
  longint  watchdog_cycles;
  int      errors;
  int      max_errors;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        sample_clk;
  logic        sample_rst_n;
  logic [11:0] rx_i;
  logic [11:0] rx_q;
  logic        rx_valid;
  logic        axi_clk;
  logic        axi_aresetn;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        tb_wake;
  logic        tb_qbit_strobe;
  logic        tb_slot_strobe;
  logic        tb_frame_strobe;
  logic [63:0] handoff_data;
  logic        handoff_valid;
  logic        handoff_last;
  logic        handoff_ready;
  logic [7:0]  soft_data;
  logic        soft_valid;
  logic        soft_last;
  logic        soft_ready;
  logic [18:0] fn_data;
  logic        fn_valid;
  logic        fn_ready;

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
  // Verdict
  // --------------------------------------------------------------------------

  longint core_cycle;
  bit     bench_armed;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, core_cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note %s cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  task automatic finish_run();
    note("run ends");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Inputs are changed and then read with the outputs at each falling edge
  // of clk, so a transfer is seen in the cycle before the edge that makes
  // it. Every output comes from a flip-flop, so a driver may also read the
  // outputs right after it has changed its inputs.
  event core_drive;
  event core_sample;
  event axi_drive;
  event axi_sample;
  event sample_drive;


  task automatic read_settings();
    test_name = "workload";
    seed = 1;
    period_ns = 12.82;
    sample_ppm = 37;
    watchdog_cycles = 200000;
    errors = 0;
    max_errors = 20;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("sample_ppm=%d", sample_ppm));
    void'($urandom(seed));
    sample_period_ns = 6.0 * period_ns * (1.0 + sample_ppm * 1.0e-6);
    sample_phase_ns = ($urandom % 1000) * sample_period_ns / 1000.0;
  endtask

  task automatic run_core_clocks();
    clk = 1'b0;
    axi_clk = 1'b0;
    core_cycle = 0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      core_cycle = core_cycle + 1;
      last_clk_rise = $realtime;
      #(period_ns / 2.0);
      clk = 1'b0;
      -> core_drive;
      if (!axi_clk)
        -> axi_drive;
      #0;
      -> core_sample;
      if (!axi_clk)
        -> axi_sample;
      #(period_ns / 2.0);
    end
  endtask

  task automatic run_sample_clock();
    sample_clk = 1'b0;
    #(period_ns / 2.0 + sample_phase_ns);
    forever begin
      sample_clk = 1'b1;
      if (e0_pending) begin
        stream_e1_cycle[e0_index % STREAM_DEPTH] = core_cycle;
        stream_e1_near[e0_index % STREAM_DEPTH] = ($realtime - last_clk_rise < 0.002)
                                                  || ($realtime - last_clk_rise > period_ns - 0.002);
        e0_pending = 0;
      end
      if (rx_valid) begin
        e0_pending = 1;
        e0_index = rx_index;
      end
      #(sample_period_ns / 2.0);
      sample_clk = 1'b0;
      -> sample_drive;
      #(sample_period_ns / 2.0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  always @(core_sample) begin
    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d core cycles", core_cycle));
      finish_run();
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_drive);
  endtask

  task automatic wait_axi(input int cycles);
    repeat (cycles) @(axi_drive);
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  int axi_timeout_cycles;
  int axi_bready_pct;
  int axi_rready_pct;
  bit axi_aborted;
  longint axi_write_done_cycle;
  longint axi_write_bvalid_cycle;

  function automatic logic ready_draw(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // One write, address and data offered in the same cycle.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strb = 4'hF);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    int waited;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    waited = 0;
    resp = 2'bxx;
    axi_write_bvalid_cycle = -1;
    @(axi_drive);
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = 1'b1;
    s_axi_bready = ready_draw(axi_bready_pct);
    while (!b_done) begin
      if (s_axi_bvalid && axi_write_bvalid_cycle < 0)
        axi_write_bvalid_cycle = core_cycle;
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      b_fire = s_axi_bvalid && s_axi_bready;
      if (b_fire)
        resp = s_axi_bresp;
      if (b_fire && !(aw_done || aw_fire))
        fail($sformatf("AXI write 0x%03x: BVALID before the address was accepted", addr));
      @(axi_drive);
      if (!axi_aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        axi_aborted = 1;
        return;
      end
      if (aw_fire) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'h000;
      end
      if (w_fire) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'h0;
      end
      if (b_fire) begin
        b_done = 1;
        axi_write_done_cycle = core_cycle;
      end
      s_axi_bready = b_done ? 1'b0 : ready_draw(axi_bready_pct);
      waited = waited + 1;
      if (waited > axi_timeout_cycles) begin
        fail($sformatf("AXI write 0x%03x timed out (aw %0d, w %0d, b %0d)", addr, aw_done, w_done, b_done));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
    end
  endtask

  // Reads from concurrent processes take turns on the read channels.
  semaphore axi_read_lock = new(1);

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_read_lock.get(1);
    axi_read_once(addr, data, resp);
    axi_read_lock.put(1);
  endtask

  task automatic axi_read_once(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done;
    bit r_done;
    bit ar_fire;
    bit r_fire;
    int waited;
    ar_done = 0;
    r_done = 0;
    waited = 0;
    data = 32'hxxxxxxxx;
    resp = 2'bxx;
    @(axi_drive);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = ready_draw(axi_rready_pct);
    while (!r_done) begin
      ar_fire = s_axi_arvalid && s_axi_arready;
      r_fire = s_axi_rvalid && s_axi_rready;
      if (r_fire) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        if (!(ar_done || ar_fire))
          fail($sformatf("AXI read 0x%03x: RVALID before the address was accepted", addr));
      end
      @(axi_drive);
      if (!axi_aresetn) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        axi_aborted = 1;
        return;
      end
      if (ar_fire) begin
        ar_done = 1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'h000;
      end
      if (r_fire)
        r_done = 1;
      s_axi_rready = r_done ? 1'b0 : ready_draw(axi_rready_pct);
      waited = waited + 1;
      if (waited > axi_timeout_cycles) begin
        fail($sformatf("AXI read 0x%03x timed out (ar %0d, r %0d)", addr, ar_done, r_done));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
  endtask

  // Two writes back to back: the second address and data are offered as
  // soon as the first are taken, while its response may still be pending.
  task automatic axi_write_pair(input logic [11:0] addr_a, input logic [31:0] data_a, input logic [11:0] addr_b,
                                input logic [31:0] data_b);
    int  taken;
    int  responses;
    int  waited;
    bit  aw_fire;
    bit  w_fire;
    bit  b_fire;
    bit  aw_held;
    bit  w_held;
    taken = 0;
    responses = 0;
    waited = 0;
    aw_held = 0;
    w_held = 0;
    @(axi_drive);
    s_axi_awaddr = addr_a;
    s_axi_wdata = data_a;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (responses < 2) begin
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      b_fire = s_axi_bvalid;
      if (b_fire && s_axi_bresp !== 2'b00)
        fail($sformatf("back-to-back write answered BRESP %b", s_axi_bresp));
      @(axi_drive);
      if (aw_fire) begin
        aw_held = 1;
        s_axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_held = 1;
        s_axi_wvalid = 1'b0;
      end
      if (aw_held && w_held && taken == 0) begin
        taken = 1;
        aw_held = 0;
        w_held = 0;
        s_axi_awaddr = addr_b;
        s_axi_wdata = data_b;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
      end
      if (b_fire)
        responses = responses + 1;
      waited = waited + 1;
      if (waited > axi_timeout_cycles) begin
        fail("back-to-back writes timed out");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== 2'b00)
      fail($sformatf("write 0x%08x to 0x%03x answered BRESP %b", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== 2'b00)
      fail($sformatf("read of 0x%03x answered RRESP %b", addr, resp));
    if ($isunknown(data))
      fail($sformatf("read of 0x%03x returned unknown bits %h", addr, data));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                     what, addr, data, expected, mask));
  endtask

  // AXI4-Lite rules seen at the slave's outputs
  logic        axi_b_stall;
  logic        axi_r_stall;
  logic [1:0]  axi_b_last_resp;
  logic [31:0] axi_r_last_data;
  logic [1:0]  axi_r_last_resp;
  int          axi_reads_open;
  int          axi_addresses_open;
  int          axi_data_open;

  always @(axi_sample) begin
    if (!bench_armed) begin
    end
    else if (!axi_aresetn) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("AXI port active in reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      axi_b_stall = 1'b0;
      axi_r_stall = 1'b0;
      axi_reads_open = 0;
      axi_addresses_open = 0;
      axi_data_open = 0;
    end
    else begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI control output unknown");
      if (s_axi_rvalid && axi_reads_open == 0)
        fail("RVALID with no read address accepted");
      if (s_axi_bvalid && (axi_addresses_open == 0 || axi_data_open == 0))
        fail("BVALID with no write address and data accepted");
      if (s_axi_arvalid && s_axi_arready)
        axi_reads_open = axi_reads_open + 1;
      if (s_axi_rvalid && s_axi_rready)
        axi_reads_open = axi_reads_open - 1;
      if (s_axi_awvalid && s_axi_awready)
        axi_addresses_open = axi_addresses_open + 1;
      if (s_axi_wvalid && s_axi_wready)
        axi_data_open = axi_data_open + 1;
      if (s_axi_bvalid && s_axi_bready) begin
        axi_addresses_open = axi_addresses_open - 1;
        axi_data_open = axi_data_open - 1;
      end
      if (axi_b_stall && (!s_axi_bvalid || s_axi_bresp !== axi_b_last_resp))
        fail("BVALID or BRESP changed before BREADY");
      if (axi_r_stall && (!s_axi_rvalid || s_axi_rdata !== axi_r_last_data || s_axi_rresp !== axi_r_last_resp))
        fail("RVALID, RDATA or RRESP changed before RREADY");
      axi_b_stall = s_axi_bvalid && !s_axi_bready;
      axi_r_stall = s_axi_rvalid && !s_axi_rready;
      axi_b_last_resp = s_axi_bresp;
      axi_r_last_data = s_axi_rdata;
      axi_r_last_resp = s_axi_rresp;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  // irq falls with the synchronized AXI reset, at most three axi_clk edges
  // after the port.
  int axi_reset_edges;

  always @(axi_sample) begin
    if (axi_aresetn)
      axi_reset_edges = 0;
    else
      axi_reset_edges = axi_reset_edges + 1;
    if (bench_armed && axi_reset_edges > 3 && irq !== 1'b0)
      fail("irq high while axi_aresetn is low");
  end

  // --------------------------------------------------------------------------
  // Handoff and soft-bit streams
  // --------------------------------------------------------------------------

  // Ready patterns: 0 always high, 1 random at ready_pct, 2 held low, 3 for
  // the soft bits only, see below.
  int        handoff_ready_mode;
  int        handoff_ready_pct;
  int        soft_ready_mode;
  int        soft_ready_pct;

  logic [63:0] handoff_beats [$];
  longint      handoff_presented [$];
  logic        handoff_lasts [$];
  longint      handoff_cycles [$];
  logic [7:0]  soft_values [$];
  logic        soft_lasts [$];
  longint      soft_cycles [$];

  logic        handoff_stall;
  logic [63:0] handoff_stall_data;
  logic        handoff_stall_last;
  logic        soft_stall;
  logic [7:0]  soft_stall_data;
  logic        soft_stall_last;
  longint      handoff_valid_cycles;
  longint      soft_valid_cycles;

  function automatic logic ready_pattern(input int mode, input int percent);
    case (mode)
      0:       return 1'b1;
      1:       return ready_draw(percent);
      default: return 1'b0;
    endcase
  endfunction

  // Mode 3 holds the last soft value of a burst while the bench's timebase
  // position lies between soft_hold_from and soft_hold_until.
  int soft_hold_from;
  int soft_hold_until;

  always @(core_drive) begin
    handoff_ready = ready_pattern(handoff_ready_mode, handoff_ready_pct);
    if (soft_ready_mode == 3)
      soft_ready = !(soft_valid === 1'b1 && soft_last === 1'b1 && tb_q >= soft_hold_from && tb_q < soft_hold_until);
    else
      soft_ready = ready_pattern(soft_ready_mode, soft_ready_pct);
  end

  always @(core_sample) begin
    if (!bench_armed) begin
    end
    else if (!rst_n) begin
      if (handoff_valid !== 1'b0 || soft_valid !== 1'b0 || fn_ready !== 1'b0)
        fail($sformatf("stream port active in reset (handoff_valid %b soft_valid %b fn_ready %b)",
                       handoff_valid, soft_valid, fn_ready));
      handoff_stall = 1'b0;
      soft_stall = 1'b0;
    end
    else begin
      if ($isunknown({handoff_valid, soft_valid, fn_ready}))
        fail($sformatf("stream control unknown (handoff_valid %b soft_valid %b fn_ready %b)",
                       handoff_valid, soft_valid, fn_ready));
      if (handoff_stall && (handoff_valid !== 1'b1 || handoff_data !== handoff_stall_data
                            || handoff_last !== handoff_stall_last))
        fail("handoff beat withdrawn or changed while handoff_ready was low");
      if (soft_stall && (soft_valid !== 1'b1 || soft_data !== soft_stall_data || soft_last !== soft_stall_last))
        fail("soft-bit beat withdrawn or changed while soft_ready was low");
      if (handoff_valid) begin
        handoff_valid_cycles = handoff_valid_cycles + 1;
        if ($isunknown({handoff_data, handoff_last}))
          fail("handoff_data or handoff_last unknown with handoff_valid");
      end
      if (soft_valid) begin
        soft_valid_cycles = soft_valid_cycles + 1;
        if ($isunknown({soft_data, soft_last}))
          fail("soft_data or soft_last unknown with soft_valid");
      end
      if (handoff_valid && !handoff_stall)
        handoff_presented.push_back(core_cycle);
      if (handoff_valid && handoff_ready) begin
        handoff_beats.push_back(handoff_data);
        handoff_lasts.push_back(handoff_last);
        handoff_cycles.push_back(core_cycle);
      end
      if (soft_valid && soft_ready) begin
        soft_values.push_back(soft_data);
        soft_lasts.push_back(soft_last);
        soft_cycles.push_back(core_cycle);
      end
      handoff_stall = handoff_valid && !handoff_ready;
      handoff_stall_data = handoff_data;
      handoff_stall_last = handoff_last;
      soft_stall = soft_valid && !soft_ready;
      soft_stall_data = soft_data;
      soft_stall_last = soft_last;
    end
  end

  // --------------------------------------------------------------------------
  // Frame-number return
  // --------------------------------------------------------------------------

  int     fn_accepted;
  longint fn_accept_cycle;

  always @(core_sample) begin
    if (bench_armed && rst_n && fn_valid && fn_ready) begin
      fn_accepted = fn_accepted + 1;
      fn_accept_cycle = core_cycle;
      note($sformatf("frame number 0x%05x accepted", fn_data));
    end
  end

  // Offers one frame number and waits up to limit cycles for it to be taken.
  task automatic fn_send(input logic [18:0] value, input int limit, output bit taken);
    int waited;
    bit fire;
    taken = 0;
    waited = 0;
    @(core_drive);
    fn_data = value;
    fn_valid = 1'b1;
    while (!taken && waited < limit) begin
      fire = rst_n && fn_ready;
      @(core_drive);
      if (fire)
        taken = 1;
      waited = waited + 1;
    end
    fn_valid = 1'b0;
    fn_data = 19'h0;
  endtask

  // --------------------------------------------------------------------------
  // Timebase strobes
  // --------------------------------------------------------------------------

  // The bench keeps its own quarter-bit position tb_q (0 to 4,999) from the
  // strobes, adds each correction that it expects, and checks that slot and
  // frame strobes fall where that position says. A window after an expected
  // correction is not judged, because the correction lands inside it.
  localparam int HISTORY = 65536;

  int     tb_q;
  int     tb_q_history [0:HISTORY-1];
  longint qbit_last;
  longint reset_release;
  longint correction_until;
  int     correction_other;
  int     slot_strobes;
  int     slot_strobes_judged;
  int     frame_strobes;
  longint frame_strobe_cycles [$];
  logic   rst_n_previous;

  always @(core_sample) begin
    int other_q;
    if (!rst_n || !bench_armed) begin
      tb_q = 0;
      qbit_last = -1;
      reset_release = -1;
    end
    else begin
      if (rst_n_previous !== 1'b1)
        reset_release = core_cycle;
      if ($isunknown({tb_qbit_strobe, tb_slot_strobe, tb_frame_strobe}))
        fail("timebase strobe unknown");
      if ((tb_slot_strobe && !tb_qbit_strobe) || (tb_frame_strobe && !tb_slot_strobe))
        fail($sformatf("strobes out of step (qbit %b slot %b frame %b)", tb_qbit_strobe, tb_slot_strobe,
                       tb_frame_strobe));
      if (tb_qbit_strobe) begin
        if (qbit_last >= 0 && core_cycle - qbit_last != 72)
          fail($sformatf("quarter-bit strobes %0d cycles apart", core_cycle - qbit_last));
        if (qbit_last < 0 && core_cycle - reset_release < 72)
          fail($sformatf("quarter-bit strobe %0d cycles after reset", core_cycle - reset_release));
        qbit_last = core_cycle;
        tb_q = (tb_q + 1) % 5000;
        if (core_cycle > correction_until) begin
          if (correction_other != 0) begin
            other_q = ((tb_q + correction_other) % 5000 + 5000) % 5000;
            if (tb_slot_strobe !== (tb_q % 625 == 0) && tb_slot_strobe === (other_q % 625 == 0))
              tb_q = other_q;
            if (tb_slot_strobe || tb_q % 625 == 0)
              correction_other = 0;
          end
          if (tb_slot_strobe !== (tb_q % 625 == 0))
            fail($sformatf("tb_slot_strobe %b at quarter bit %0d of the frame", tb_slot_strobe, tb_q));
          if (tb_frame_strobe !== (tb_q == 0))
            fail($sformatf("tb_frame_strobe %b at quarter bit %0d of the frame", tb_frame_strobe, tb_q));
          if (tb_slot_strobe)
            slot_strobes_judged = slot_strobes_judged + 1;
        end
      end
      if (tb_slot_strobe)
        slot_strobes = slot_strobes + 1;
      if (tb_frame_strobe) begin
        frame_strobes = frame_strobes + 1;
        frame_strobe_cycles.push_back(core_cycle);
      end
    end
    tb_q_history[core_cycle % HISTORY] = tb_q;
    rst_n_previous = rst_n;
  end

  // Expected correction of the timebase position, landing within the 300
  // cycles after cycle first, since it may wait out a frame boundary. Where
  // the start event leaves the position at the freeze open by one quarter
  // bit, the first slot strobe after the correction settles on either.
  function automatic void expect_correction(input int qbits, input longint first, input int other);
    tb_q = ((tb_q + qbits) % 5000 + 5000) % 5000;
    correction_until = first + 300;
    correction_other = other;
  endfunction

  function automatic int frame_strobes_between(input longint after, input longint up_to);
    int count;
    count = 0;
    foreach (frame_strobe_cycles[k])
      if (frame_strobe_cycles[k] > after && frame_strobe_cycles[k] <= up_to)
        count = count + 1;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Transceiver samples
  // --------------------------------------------------------------------------

  localparam int SAMPLE_DEPTH = 16384;
  localparam int STREAM_DEPTH = 32768;

  logic [23:0] sample_words [0:SAMPLE_DEPTH-1];
  int          sample_loaded;
  int          sample_next;
  bit          sample_enable;
  int          sample_stride;
  int          sample_phase;
  int          sample_skip;
  int          sample_gap_at;
  int          sample_gap;
  int          rx_index;
  longint      stream_e1_cycle [0:STREAM_DEPTH-1];
  bit          stream_e1_near [0:STREAM_DEPTH-1];
  bit          e0_pending;
  int          e0_index;
  realtime     last_clk_rise;

  // One strobe every sample_stride cycles of sample_clk, line k of the file
  // as stream sample k, and zero past the end of the file. A gap of
  // sample_gap zeros from stream sample sample_gap_at delays the rest of the
  // file. The bench notes the edge that takes each sample (E0) and the next
  // one, which writes it into the FIFO (E1), as the clk cycle in which E1
  // falls.
  always @(sample_drive) begin
    int line;
    if (sample_enable && sample_phase == 0) begin
      rx_valid = 1'b1;
      rx_index = sample_next;
      line = sample_next + sample_skip;
      if (sample_gap > 0 && sample_next >= sample_gap_at)
        line = (sample_next < sample_gap_at + sample_gap) ? -1 : line - sample_gap;
      if (line >= 0 && line < sample_loaded) begin
        rx_i = sample_words[line][11:0];
        rx_q = sample_words[line][23:12];
      end
      else begin
        rx_i = 12'h000;
        rx_q = 12'h000;
      end
      sample_next = sample_next + 1;
    end
    else begin
      rx_valid = 1'b0;
    end
    if (sample_enable)
      sample_phase = (sample_phase + 1) % sample_stride;
    else
      sample_phase = 0;
  end

  task automatic start_stream(input int stride);
    start_stream_at(stride, 0);
  endtask

  // The stream from line first of the file, still counted from 0.
  task automatic start_stream_at(input int stride, input int first);
    @(sample_drive);
    sample_stride = stride;
    sample_phase = 0;
    sample_next = 0;
    sample_skip = first;
    sample_enable = 1;
  endtask

  task automatic stop_stream();
    sample_enable = 0;
  endtask

  task automatic load_samples(input string path, input int count);
    for (int k = 0; k < SAMPLE_DEPTH; k++)
      sample_words[k] = 24'h000000;
    $readmemh(path, sample_words);
    if (count < 1 || count > SAMPLE_DEPTH) begin
      fail($sformatf("%s: sample count %0d out of range", path, count));
      finish_run();
    end
    sample_loaded = count;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Minimum lengths in ns: 32 clk cycles cover 4 sample_clk cycles, and 16
  // axi_clk cycles are the same 32 clk cycles.
  function automatic real core_reset_ns();
    return (32.0 * period_ns > 4.0 * sample_period_ns) ? 32.0 * period_ns : 4.0 * sample_period_ns;
  endfunction

  function automatic real axi_reset_ns();
    return 32.0 * period_ns;
  endfunction

  function automatic real sample_reset_ns();
    return core_reset_ns();
  endfunction

  // The ports are asynchronous, so each pulse starts at a random point of
  // the clk cycle and lasts its length plus extra ns.
  task automatic pulse_core_reset(input real extra_ns);
    #(($urandom % 1000) * period_ns / 1000.0);
    rst_n = 1'b0;
    #(core_reset_ns() + 0.01 + extra_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input real extra_ns);
    #(($urandom % 1000) * period_ns / 1000.0);
    axi_aresetn = 1'b0;
    #(axi_reset_ns() + 0.01 + extra_ns);
    axi_aresetn = 1'b1;
  endtask

  task automatic pulse_sample_reset(input real extra_ns);
    #(($urandom % 1000) * period_ns / 1000.0);
    sample_rst_n = 1'b0;
    #(sample_reset_ns() + 0.01 + extra_ns);
    sample_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Bench start
  // --------------------------------------------------------------------------

  task automatic bench_init();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    sample_rst_n = 1'b1;
    bench_armed = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    rx_i = 12'h000;
    rx_q = 12'h000;
    rx_valid = 1'b0;
    s_axi_awaddr = 12'h000;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    tb_wake = 1'b0;
    handoff_ready = 1'b0;
    soft_ready = 1'b0;
    fn_data = 19'h0;
    fn_valid = 1'b0;
    axi_timeout_cycles = 2000;
    axi_bready_pct = 100;
    axi_rready_pct = 100;
    handoff_ready_mode = 0;
    handoff_ready_pct = 100;
    soft_ready_mode = 0;
    soft_ready_pct = 100;
    soft_hold_from = 0;
    soft_hold_until = 0;
    table_reads_paused = 0;
    axi_reset_edges = 0;
    fn_accepted = 0;
    tb_q = 0;
    qbit_last = -1;
    reset_release = -1;
    correction_until = -1;
    correction_other = 0;
    slot_strobes = 0;
    slot_strobes_judged = 0;
    frame_strobes = 0;
    rst_n_previous = 1'b0;
    handoff_valid_cycles = 0;
    soft_valid_cycles = 0;
    handoff_stall = 1'b0;
    soft_stall = 1'b0;
    axi_b_stall = 1'b0;
    axi_r_stall = 1'b0;
    axi_reads_open = 0;
    axi_addresses_open = 0;
    axi_data_open = 0;
    sample_loaded = 1;
    sample_next = 0;
    sample_enable = 0;
    sample_stride = 1;
    sample_phase = 0;
    sample_skip = 0;
    sample_gap_at = 0;
    sample_gap = 0;
    rx_index = 0;
    e0_pending = 0;
    last_clk_rise = 0;
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_COMMAND    = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_INT_STATUS = 12'h010;
  localparam logic [11:0] REG_INT_ENABLE = 12'h014;
  localparam logic [11:0] REG_SETTINGS   = 12'h018;
  localparam logic [11:0] REG_FB_FREQ    = 12'h020;
  localparam logic [11:0] REG_FB_POS     = 12'h024;
  localparam logic [11:0] REG_FREEZE     = 12'h028;
  localparam logic [11:0] REG_SB_POS     = 12'h030;
  localparam logic [11:0] REG_SB_METRIC  = 12'h034;
  localparam logic [11:0] REG_TAP0       = 12'h038;
  localparam logic [11:0] REG_EQ_RESULT  = 12'h04C;
  localparam logic [11:0] REG_FN_RESULT  = 12'h050;
  localparam logic [11:0] REG_SB_QBIT    = 12'h054;
  localparam logic [11:0] REG_NBR        = 12'h400;

  localparam logic [3:0] CMD_NOP         = 4'd0;
  localparam logic [3:0] CMD_ACQUIRE     = 4'd1;
  localparam logic [3:0] CMD_SB_ONLY     = 4'd2;
  localparam logic [3:0] CMD_NB_ESTIMATE = 4'd3;
  localparam logic [3:0] CMD_HANDOFF     = 4'd4;
  localparam logic [3:0] CMD_ABORT       = 4'd5;

  localparam int ST_BUSY       = 0;
  localparam int ST_CORE_READY = 5;
  localparam int ST_REJECTED   = 6;
  localparam int ST_ABORTED    = 7;
  localparam int ST_FB_FAIL    = 8;
  localparam int ST_OVERRUN    = 9;
  localparam int ST_EQ_RANGE   = 10;
  localparam int ST_FN_EARLY   = 11;
  localparam int ST_FN_EXTRA   = 12;
  localparam int ST_FN_TIMEOUT = 13;
  localparam int ST_BROKEN     = 14;
  localparam int ST_RESULT     = 15;

  localparam logic [31:0] SETTINGS_RESET = 32'h0401_0C40;
  localparam logic [31:0] INT_DONE       = 32'h1;
  localparam logic [31:0] INT_ERROR      = 32'h2;
  localparam logic [31:0] INT_TIMING     = 32'h4;

  localparam int FLAG_RESULT     = 0;
  localparam int FLAG_FN_OK      = 1;
  localparam int FLAG_FN_TIMEOUT = 2;
  localparam int FLAG_FN_EARLY   = 3;
  localparam int FLAG_SB_ONLY    = 4;

  function automatic logic [11:0] nbr_address(input int cell_index, input int word);
    return REG_NBR + 12'(64 * cell_index + 4 * word);
  endfunction

  // --------------------------------------------------------------------------
  // Control sequences
  // --------------------------------------------------------------------------

  int lags;

  task automatic wait_core_ready(input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'h0;
    while (!status[ST_CORE_READY]) begin
      reg_read(REG_STATUS, status);
      polls = polls + 1;
      if (polls > limit) begin
        fail("STATUS.CORE_READY never rose after reset");
        return;
      end
    end
  endtask

  // Reset of every domain together at the minimum length, from whatever
  // state the design has reached, each port released at its own random
  // point. The ports start deasserted, so that every asynchronous clear in
  // the design sees a falling edge.
  task automatic reset_all();
    wait_core(8);
    #(($urandom % 1000) * period_ns / 1000.0);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    sample_rst_n = 1'b0;
    bench_armed = 1;
    #(core_reset_ns() + 0.01);
    fork
      begin
        #(($urandom % 1000) * period_ns / 1000.0);
        rst_n = 1'b1;
      end
      begin
        #(($urandom % 1000) * period_ns / 1000.0);
        axi_aresetn = 1'b1;
      end
      begin
        #(($urandom % 1000) * period_ns / 1000.0);
        sample_rst_n = 1'b1;
      end
    join
    wait_core_ready(50);
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] !== 24'h5341_01)
      fail($sformatf("ID reads 0x%08x, expected 0x534101xx", id));
    lags = id[7:0];
    if (lags < 24 || lags > 48)
      fail($sformatf("ID.LAGS is %0d, outside 24 to 48", lags));
  endtask

  function automatic int search_passes();
    return (2500 + lags - 1) / lags;
  endfunction

  task automatic command(input logic [3:0] code);
    reg_write(REG_COMMAND, {28'h0, code});
  endtask

  // Waits for irq with DONE and ERROR enabled and returns every INT_STATUS
  // bit seen on the way, each cleared once read.
  task automatic wait_end(input longint limit, output logic [31:0] int_status);
    logic [31:0] value;
    longint first;
    first = core_cycle;
    int_status = 32'h0;
    while (!(int_status & (INT_DONE | INT_ERROR))) begin
      while (irq !== 1'b1) begin
        @(axi_drive);
        if (core_cycle - first > limit) begin
          fail($sformatf("no DONE or ERROR within %0d cycles", limit));
          return;
        end
      end
      reg_read(REG_INT_STATUS, value);
      reg_write(REG_INT_STATUS, value);
      int_status = int_status | value;
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic expect_status_bit(input int position, input logic value, input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[position] !== value)
      fail($sformatf("%s: STATUS bit %0d is %b (STATUS 0x%08x)", what, position, status[position], status));
  endtask

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  task automatic clear_streams();
    handoff_beats.delete();
    handoff_lasts.delete();
    handoff_cycles.delete();
    handoff_presented.delete();
    soft_values.delete();
    soft_lasts.delete();
    soft_cycles.delete();
  endtask

  // Takes the next two-beat record from the handoff monitor.
  task automatic take_record(input longint limit, input string what, output logic [127:0] record, output bit ok);
    longint first;
    first = core_cycle;
    ok = 0;
    record = 128'h0;
    while (handoff_beats.size() < 2) begin
      @(core_drive);
      if (core_cycle - first > limit) begin
        fail($sformatf("%s: no complete handoff record within %0d cycles (%0d beats)", what, limit,
                       handoff_beats.size()));
        return;
      end
    end
    record[63:0] = handoff_beats.pop_front();
    if (handoff_lasts.pop_front() !== 1'b0)
      fail($sformatf("%s: handoff_last high on beat 0", what));
    void'(handoff_cycles.pop_front());
    void'(handoff_presented.pop_front());
    record[127:64] = handoff_beats.pop_front();
    if (handoff_lasts.pop_front() !== 1'b1)
      fail($sformatf("%s: handoff_last low on beat 1", what));
    void'(handoff_cycles.pop_front());
    void'(handoff_presented.pop_front());
    ok = 1;
  endtask

  task automatic expect_record(input logic [127:0] seen, input logic [127:0] expected, input string what);
    if (seen !== expected)
      fail($sformatf("%s: record beat 1 %h beat 0 %h, expected beat 1 %h beat 0 %h", what,
                     seen[127:64], seen[63:0], expected[127:64], expected[63:0]));
  endtask

  function automatic logic [127:0] timing_record(input logic [11:0] p0, input logic [5:0] frac,
                                                 input logic [109:0] taps);
    return {taps, frac, p0};
  endfunction

  // --------------------------------------------------------------------------
  // Neighbor table image
  // --------------------------------------------------------------------------

  logic [31:0] table_image [0:255];

  task automatic table_write(input int cell_index, input int word, input logic [31:0] value);
    reg_write(nbr_address(cell_index, word), value);
    table_image[16 * cell_index + word] = value;
  endtask

  task automatic table_fill(input int cell_index);
    for (int w = 0; w < 16; w++)
      table_write(cell_index, w, $urandom);
  endtask

  task automatic table_check_all(input string what);
    logic [31:0] value;
    for (int w = 0; w < 256; w++) begin
      reg_read(REG_NBR + 12'(4 * w), value);
      if (value !== table_image[w])
        fail($sformatf("%s: table word %0d (cell %0d word %0d) reads 0x%08x, expected 0x%08x", what, w, w / 16,
                       w % 16, value, table_image[w]));
    end
  endtask

  function automatic logic [109:0] words_taps(input logic [31:0] words [10]);
    logic [109:0] taps;
    for (int k = 0; k < 5; k++)
      taps[22 * k +: 22] = words[2 + k][21:0];
    return taps;
  endfunction

  function automatic logic [127:0] words_timing_record(input logic [31:0] words [10]);
    return timing_record(words[1][11:0], words[1][17:12], words_taps(words));
  endfunction

  function automatic logic [127:0] words_state_record(input logic [31:0] words [10], input int cell_index);
    return {24'h0, words[8][31:24], words[9][31:19], words[9][18:0],
            words[8][23:16], words[8][15:4], words[8][3:0], 4'(cell_index), words[1][29:18], words[0][23:0]};
  endfunction

  function automatic logic [31:0] sign_extend(input logic [31:0] value, input int bits);
    logic [31:0] result;
    result = value;
    for (int b = bits; b < 32; b++)
      result[b] = value[bits - 1];
    return result;
  endfunction

  function automatic logic [31:0] tap_register(input logic [21:0] tap);
    return {sign_extend({21'h0, tap[21:11]}, 11)[15:0], sign_extend({21'h0, tap[10:0]}, 11)[15:0]};
  endfunction

  task automatic cell_words(input int cell_index, output logic [31:0] words [10]);
    for (int w = 0; w < 10; w++)
      words[w] = table_image[16 * cell_index + w];
  endtask

  // Result registers that HANDOFF loads from the table.
  task automatic expect_table_results(input logic [31:0] words [10], input string what);
    reg_expect(REG_FB_FREQ, 32'hFFFF_FFFF, sign_extend({8'h0, words[0][23:0]}, 24), {what, ", FB_FREQ"});
    reg_expect(REG_SB_POS, 32'h0003_FFFF, {14'h0, words[1][17:0]}, {what, ", SB_POS"});
    reg_expect(REG_SB_METRIC, 32'hFFFF_FFFF, words[7], {what, ", SB_METRIC"});
    for (int k = 0; k < 5; k++)
      reg_expect(REG_TAP0 + 12'(4 * k), 32'hFFFF_FFFF, tap_register(words[2 + k][21:0]),
                 $sformatf("%s, TAP%0d", what, k));
    reg_expect(REG_EQ_RESULT, 32'hFFFF_FFFF, {4'h0, words[8][15:4], 12'h0, words[8][3:0]}, {what, ", EQ_RESULT"});
    reg_expect(REG_FN_RESULT, 32'hFFFF_FFFF, {words[8][31:24], 5'h0, words[9][18:0]}, {what, ", FN_RESULT"});
    reg_expect(REG_SB_QBIT, 32'hFFFF_FFFF, {19'h0, words[9][31:19]}, {what, ", SB_QBIT"});
  endtask

  task automatic wait_idle(input longint limit, input string what);
    logic [31:0] status;
    longint first;
    first = core_cycle;
    status = 32'h1;
    while (status[ST_BUSY]) begin
      reg_read(REG_STATUS, status);
      if (core_cycle - first > limit) begin
        fail($sformatf("%s: still busy after %0d cycles (STATUS 0x%08x)", what, limit, status));
        return;
      end
    end
  endtask

  // One HANDOFF of a cell with both records checked against the table.
  task automatic handoff_check(input int cell_index, input string what);
    logic [31:0]  words [10];
    logic [127:0] record;
    bit           ok;
    cell_words(cell_index, words);
    command(CMD_HANDOFF);
    take_record(4000, what, record, ok);
    if (ok)
      expect_record(record, words_timing_record(words), {what, ", timing record"});
    take_record(4000, what, record, ok);
    if (ok)
      expect_record(record, words_state_record(words, cell_index), {what, ", state record"});
    wait_idle(4000, what);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  logic [63:0] expect_line [0:127];
  string       case_name;
  logic [3:0]  case_code;
  int          case_samples;
  int          case_cell;

  // Options of one case run, set before run_case
  int          run_stride;
  int          run_skip;
  int          run_soft_ahead;
  int          run_x;
  logic [18:0] run_fn_value;
  int          run_fn_delay;
  bit          run_fn_send;
  bit          run_active;
  longint      run_limit;

  // What check_case allows beyond a plain run
  logic [31:0] check_status_allowed;
  logic [31:0] check_status_required;
  logic [7:0]  check_extra_flags;
  bit          check_timing_event;
  bit          check_latency;

  // Results of one case run
  logic [31:0] run_int_status;
  longint      run_command_cycle;
  longint      run_z_low;
  longint      run_z_high;
  longint      run_last_read;
  longint      run_beat1_cycle;
  longint      run_fn_cycle;
  bit          run_fn_taken;
  int          run_qbits;
  int          run_frames;
  bit          run_frames_open;
  int          run_latency;
  int          run_search_cycles;

  task automatic load_case(input string name);
    case_name = name;
    for (int k = 0; k < 128; k++)
      expect_line[k] = 64'h0;
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_line);
    case_code = expect_line[0][3:0];
    case_samples = int'(expect_line[1]);
    case_cell = int'(expect_line[3][7:4]);
    if (case_code < CMD_ACQUIRE || case_code > CMD_NB_ESTIMATE) begin
      fail($sformatf("case %s: command code %0d in expect.hex", name, case_code));
      finish_run();
    end
    load_samples({"tests/cases/", name, "/samples.hex"}, case_samples);
    if (int'(expect_line[2]) != lags)
      fail($sformatf("case %s was generated for LAGS %0d, the design has %0d", name, expect_line[2], lags));
    run_skip = 0;
    run_soft_ahead = 0;
    run_x = int'(expect_line[18]);
    run_fn_value = expect_line[7][18:0];
  endtask

  function automatic int read_length();
    return (case_code == CMD_NB_ESTIMATE) ? lags + 50 : lags + 126;
  endfunction

  // Sends the case's frame number once the soft burst is out, after
  // run_soft_ahead values of an earlier burst, and run_fn_delay cycles have
  // passed. A delay of -1 offers it in the cycle in which the last soft value
  // is on the port, with soft_ready high, so that both transfers share one
  // edge.
  task automatic fn_responder();
    int  values;
    bit  complete;
    complete = 0;
    if (run_fn_delay < 0) begin
      while (run_active && !(soft_valid === 1'b1 && soft_last === 1'b1))
        @(core_drive);
      if (!run_active || !run_fn_send)
        return;
      values = fn_accepted;
      fn_data = run_fn_value;
      fn_valid = 1'b1;
      @(core_drive);
      fn_valid = 1'b0;
      fn_data = 19'h0;
      run_fn_taken = fn_accepted == values + 1;
      if (!run_fn_taken || soft_lasts.size() == 0 || soft_cycles[soft_cycles.size() - 1] != fn_accept_cycle)
        fail("frame number and last soft value not taken at the same edge");
    end
    else begin
      while (run_active && !complete) begin
        @(core_drive);
        values = soft_lasts.size();
        complete = values > run_soft_ahead && soft_lasts[values - 1] === 1'b1;
      end
      if (!run_active || !run_fn_send)
        return;
      repeat (run_fn_delay) @(core_drive);
      fn_send(run_fn_value, 1000, run_fn_taken);
    end
    run_fn_cycle = fn_accept_cycle;
    if (!run_fn_taken) begin
      fail("frame number not accepted within 1,000 cycles");
      return;
    end
    begin
      int qbits_low;
      int qbits_high;
      int frames_low;
      int frames_high;
      run_timing(int'(expect_line[12]));
      run_adjustment(qbits_low, qbits_high, frames_low, frames_high);
      expect_correction(qbits_low, run_fn_cycle, qbits_high - qbits_low);
    end
  endtask

  // Runs the loaded case from set-up to its end event. The stream starts
  // 24 cycles after the command's response, when the ring has surely been
  // restarted, so that line 0 of the file is the first sample written.
  task automatic check_defaults();
    check_status_allowed = 32'h0;
    check_status_required = 32'h0;
    check_extra_flags = 8'h00;
    check_timing_event = 1;
    check_latency = 1;
  endtask

  task automatic run_case();
    logic [3:0] code;
    code = case_code;
    reg_write(REG_CONTROL, expect_line[3][31:0]);
    reg_write(REG_SETTINGS, expect_line[4][31:0]);
    if (code == CMD_SB_ONLY || code == CMD_NB_ESTIMATE)
      table_write(case_cell, 0, expect_line[5][31:0]);
    if (code == CMD_SB_ONLY)
      table_write(case_cell, 1, expect_line[6][31:0]);
    reg_write(REG_INT_ENABLE, 32'h7);
    reg_write(REG_INT_STATUS, 32'h7);
    clear_streams();
    stop_stream();
    run_fn_taken = 0;
    run_fn_cycle = -1;
    run_active = 1;
    command(code);
    run_command_cycle = core_cycle;
    wait_core(24);
    start_stream_at(run_stride, run_skip);
    fork
      fn_responder();
    join_none
    wait_end(run_limit, run_int_status);
    run_active = 0;
    stop_stream();
    wait_core(4);
  endtask

  // Start event and figures from the sample edges and the timing record.
  // E1 is the sample_clk edge that writes the last sample of the frozen
  // window into the FIFO, in clk cycle e1. The capture section puts Z two
  // or three cycles after the crossing plus the FIFO read and the count,
  // which the bench takes as e1 + 3 to e1 + 5, one cycle wider than the
  // plainest reading, and the figures use the earliest Z, so they are the
  // largest that the ports allow.
  task automatic run_timing(input int freeze_count);
    int  index;
    int  passes;
    longint e1;
    index = freeze_count - 1;
    e1 = stream_e1_cycle[index % STREAM_DEPTH];
    run_z_low = e1 + 3;
    run_z_high = e1 + 5;
    if (stream_e1_near[index % STREAM_DEPTH]) begin
      run_z_low = e1 + 2;
      run_z_high = e1 + 6;
    end
    passes = search_passes();
    run_last_read = run_z_low + 4 + passes * (read_length() + 4) - 5;
    run_latency = -1;
    run_search_cycles = -1;
    if (handoff_presented.size() >= 2) begin
      run_beat1_cycle = handoff_presented[1];
      run_latency = int'(run_beat1_cycle - run_last_read);
      run_search_cycles = int'(run_beat1_cycle - (run_z_low + 4) + 1);
    end
  endtask

  // Quarter-bit adjustment and frame count that the design must derive.
  task automatic run_adjustment(output int qbits_low, output int qbits_high, output int frames_low,
                                output int frames_high);
    int x;
    int qf;
    int q_fn;
    longint fn_at;
    x = run_x;
    fn_at = (run_fn_cycle >= 0) ? run_fn_cycle : core_cycle;
    q_fn = tb_q_history[fn_at % HISTORY];
    note($sformatf("timebase position %0d in cycle %0d and %0d in cycle %0d", tb_q_history[run_z_low % HISTORY],
                   run_z_low, tb_q_history[run_z_high % HISTORY], run_z_high));

    // The timebase moves back by Qsb, and the frame count is the number of
    // whole frames from the SB's first symbol to the load.
    // The load follows the frame number by at most about 240 cycles, so a
    // frame boundary of the corrected timebase within 4 quarter bits after
    // it leaves the count open by one.
    qf = tb_q_history[run_z_low % HISTORY];
    qbits_low = -(((qf - x) % 5000 + 5000) % 5000);
    frames_low = (x + 5000 * frame_strobes_between(run_z_low, fn_at) + q_fn - qf) / 5000;
    run_frames_open = (x + 5000 * frame_strobes_between(run_z_low, fn_at) + q_fn - qf) % 5000 >= 4995;
    qf = tb_q_history[run_z_high % HISTORY];
    qbits_high = -(((qf - x) % 5000 + 5000) % 5000);
    frames_high = (x + 5000 * frame_strobes_between(run_z_high, fn_at) + q_fn - qf) / 5000;
    run_frames_open = run_frames_open
                      || (x + 5000 * frame_strobes_between(run_z_high, fn_at) + q_fn - qf) % 5000 >= 4995;
  endtask

  // Every result of the run against the case.
  task automatic check_case(input bit expect_fn_ok, input string what);
    logic [31:0]  status;
    logic [31:0]  value;
    logic [127:0] record;
    logic [127:0] expected;
    bit           ok;
    int           qbits [2];
    int           frames [2];
    int           pick;
    int           soft_count;
    logic [31:0]  words [10];

    // end event and status
    if (expect_line[8] == 1 && (run_int_status & (INT_DONE | INT_ERROR)) !== INT_DONE)
      fail($sformatf("%s: ended with INT_STATUS 0x%08x, expected DONE", what, run_int_status));
    if (expect_line[8] == 2 && (run_int_status & (INT_DONE | INT_ERROR)) !== INT_ERROR)
      fail($sformatf("%s: ended with INT_STATUS 0x%08x, expected ERROR", what, run_int_status));
    if (check_timing_event && !run_int_status[2])
      fail($sformatf("%s: no TIMING event", what));
    reg_read(REG_STATUS, status);
    if (status[ST_BUSY] || status[19:16] !== case_code || status[ST_RESULT] !== (expect_line[8] == 1))
      fail($sformatf("%s: STATUS 0x%08x after the command", what, status));
    if ((status[14:6] & ~check_status_allowed[14:6]) != 0)
      fail($sformatf("%s: STATUS 0x%08x has an unexpected flag", what, status));
    if ((status & check_status_required) != check_status_required)
      fail($sformatf("%s: STATUS 0x%08x lacks a flag of 0x%08x", what, status, check_status_required));
    if (case_code == CMD_ACQUIRE && status[27:20] !== expect_line[9][7:0])
      fail($sformatf("%s: STATUS.TRIES %0d, expected %0d", what, status[27:20], expect_line[9]));

    // result registers
    if (case_code == CMD_ACQUIRE) begin
      reg_expect(REG_FB_POS, 32'hFFFF_FFFF, expect_line[10][31:0], {what, ", FB_POS"});
      reg_expect(REG_FB_FREQ, 32'hFFFF_FFFF, expect_line[11][31:0], {what, ", FB_FREQ"});
    end
    reg_expect(REG_FREEZE, 32'hFFFF_FFFF, expect_line[12][31:0], {what, ", FREEZE"});
    reg_expect(REG_SB_POS, 32'hFFFF_FFFF, expect_line[13][31:0], {what, ", SB_POS"});
    reg_expect(REG_SB_METRIC, 32'hFFFF_FFFF, expect_line[14][31:0], {what, ", SB_METRIC"});
    expected = {expect_line[16], expect_line[15]};
    for (int k = 0; k < 5; k++)
      reg_expect(REG_TAP0 + 12'(4 * k), 32'hFFFF_FFFF, tap_register(expected[18 + 22 * k +: 22]),
                 $sformatf("%s, TAP%0d", what, k));

    // timing record and figures
    run_timing(int'(expect_line[12]));
    take_record(10, what, record, ok);
    if (ok)
      expect_record(record, expected, {what, ", timing record"});
    note($sformatf("%s: start event Z in cycle %0d to %0d, beat 1 in cycle %0d, latency %0d, search %0d", what,
                   run_z_low, run_z_high, run_beat1_cycle, run_latency, run_search_cycles));
    if (check_latency && (run_latency < 0 || run_latency > 16))
      fail($sformatf("%s: handoff latency %0d cycles, limit 16", what, run_latency));
    if (check_latency && (run_search_cycles < 0 || run_search_cycles > 14000))
      fail($sformatf("%s: search and record took %0d cycles, limit 14,000", what, run_search_cycles));

    if (case_code == CMD_NB_ESTIMATE) begin
      if (handoff_beats.size() != 0 || soft_values.size() != 0)
        fail($sformatf("%s: %0d handoff beats and %0d soft values after the timing record", what,
                       handoff_beats.size(), soft_values.size()));
      return;
    end

    // equalizer and soft bits
    reg_expect(REG_EQ_RESULT, 32'hFFFF_FFFF, expect_line[17][31:0], {what, ", EQ_RESULT"});
    soft_count = int'(expect_line[21]);
    if (soft_values.size() != soft_count)
      fail($sformatf("%s: %0d soft values, expected %0d", what, soft_values.size(), soft_count));
    for (int k = 0; k < soft_count && k < soft_values.size(); k++) begin
      if (soft_values[k] !== expect_line[32 + k][7:0])
        fail($sformatf("%s: soft value %0d is %0d, expected %0d", what, k, $signed(soft_values[k]),
                       $signed(expect_line[32 + k][7:0])));
      if (soft_lasts[k] !== (k == soft_count - 1))
        fail($sformatf("%s: soft_last %b on value %0d", what, soft_lasts[k], k));
    end

    // frame number, adjustment and state record
    run_adjustment(qbits[0], qbits[1], frames[0], frames[1]);
    reg_read(REG_SB_QBIT, value);
    pick = (value === 32'(-qbits[1]) && qbits[0] != qbits[1]) ? 1 : 0;
    run_qbits = -qbits[pick];
    run_frames = frames[pick];
    if (run_frames_open) begin
      logic [31:0] fn_result;
      reg_read(REG_FN_RESULT, fn_result);
      if (fn_result[31:24] == 8'(run_frames + 1))
        run_frames = run_frames + 1;
    end
    if (expect_fn_ok) begin
      if (value !== 32'(run_qbits))
        fail($sformatf("%s: SB_QBIT %0d, expected %0d", what, value, run_qbits));
      reg_expect(REG_FN_RESULT, 32'hFFFF_FFFF, {8'(run_frames), 5'h0, run_fn_value}, {what, ", FN_RESULT"});
    end
    expected = {expect_line[20], expect_line[19]};
    expected[63:56] = expected[63:56] | check_extra_flags;
    if (expect_fn_ok)
      expected[103:83] = expected[103:83] | {8'(run_frames), 13'(run_qbits)};
    take_record(10, what, record, ok);
    if (ok)
      expect_record(record, expected, {what, ", state record"});
    if (handoff_beats.size() != 0)
      fail($sformatf("%s: %0d handoff beats after the state record", what, handoff_beats.size()));

    // result words in the neighbor table
    for (int w = 0; w < 10; w++)
      reg_read(nbr_address(case_cell, w), words[w]);
    if (words[0][23:0] !== expected[23:0])
      fail($sformatf("%s: table FREQ 0x%06x, expected 0x%06x", what, words[0][23:0], expected[23:0]));
    if (words[1][29:0] !== {expected[35:24], expect_line[15][17:0]})
      fail($sformatf("%s: table word 1 is 0x%08x", what, words[1]));
    for (int k = 0; k < 5; k++)
      if (words[2 + k][21:0] !== {expect_line[16], expect_line[15]}[18 + 22 * k +: 22])
        fail($sformatf("%s: table tap %0d is 0x%06x", what, k, words[2 + k][21:0]));
    if (words[7] !== expect_line[14][31:0])
      fail($sformatf("%s: table METRIC 0x%08x", what, words[7]));
    if (words[8] !== {expected[103:96], expected[63:56], expected[55:44], expected[43:40]})
      fail($sformatf("%s: table word 8 is 0x%08x, expected 0x%08x", what, words[8],
                     {expected[103:96], expected[63:56], expected[55:44], expected[43:40]}));
    if (words[9] !== expected[95:64])
      fail($sformatf("%s: table word 9 is 0x%08x, expected 0x%08x", what, words[9], expected[95:64]));
    for (int w = 0; w < 10; w++)
      table_image[16 * case_cell + w] = words[w];

  endtask

  // --------------------------------------------------------------------------
  // Run workload: full acquisition, figures and activity
  // --------------------------------------------------------------------------

  // Waits for the next slot strobe, which shows whether the corrected
  // timebase position is the one that the bench expects.
  task automatic wait_slot_strobe(input string what);
    int judged;
    longint first;
    judged = slot_strobes_judged;
    first = core_cycle;
    while (slot_strobes_judged == judged) begin
      @(core_drive);
      if (core_cycle - first > 50000) begin
        fail($sformatf("%s: no slot strobe within 50,000 cycles", what));
        return;
      end
    end
  endtask

  task automatic test_workload();
    reset_all();
    check_id();
    load_case("workload");
    run_stride = 1;
    run_fn_delay = 5;
    run_fn_send = 1;
    run_limit = 150000;
    check_defaults();
    run_case();
    check_case(1, "workload");
    $display("FIGURE search_cycles %0d", run_search_cycles);
    $display("FIGURE handoff_latency_cycles %0d", run_latency);
    wait_slot_strobe("workload timebase correction");
  endtask

  // --------------------------------------------------------------------------
  // Runs boundary, late_fb and tail_fb: SB window across a pass, FB at a frame end
  // --------------------------------------------------------------------------

  task automatic test_case_run(input string name, input int stride);
    reset_all();
    check_id();
    load_case(name);
    run_stride = stride;
    run_fn_delay = 3;
    run_fn_send = 1;
    run_limit = 200000;
    check_defaults();
    run_case();
    check_case(1, name);
  endtask

  // SB_FRAMES of 0 is taken as 1, and a frame number taken at the edge that
  // takes the last soft value is the first in the window.
  task automatic test_late_fb();
    reset_all();
    check_id();
    load_case("late_fb");
    expect_line[4][19:16] = 4'd0;
    run_stride = 1;
    run_fn_delay = -1;
    run_fn_send = 1;
    run_limit = 200000;
    check_defaults();
    run_case();
    check_case(1, "late_fb");
  endtask

  // SB_FRAMES = 15: 14 frames of zeros follow FB try 1, so the frozen window
  // holds the same samples as in case late_fb and only FREEZE moves, to about
  // 38,000 samples after the end of the FB try.
  task automatic test_far_sb();
    localparam int GAP = 14 * 2500;
    logic [31:0] status;
    load_case("late_fb");
    expect_line[4][19:16] = 4'd15;
    expect_line[12] = expect_line[12] + 64'(GAP);
    sample_gap_at = 2500;
    sample_gap = GAP;
    run_stride = 1;
    run_fn_delay = 3;
    run_fn_send = 1;
    run_limit = 300000;
    check_defaults();
    run_active = 1;
    fork
      begin
        wait_stream_index(20000);
        reg_read(REG_STATUS, status);
        if (!status[ST_BUSY] || status[4:1] != 4'd3)
          fail($sformatf("SB_FRAMES 15: STATUS 0x%08x at sample 20,000, expected step 3", status));
      end
    join_none
    run_case();
    check_case(1, "late_fb with SB_FRAMES 15");
    sample_gap = 0;
  endtask

  // Case early_fb: the FB began 120 samples before ring sample 0, so only the
  // command's first window holds most of it. That window is never reported,
  // and the command must end with FB_FAIL once the last try's frame is read.
  // The reader starts a frame when its last sample is written, so the end
  // comes about 430 samples after it at this rate.
  task automatic test_early_fb();
    logic [31:0] status;
    logic [31:0] expected;
    int          last_sample;
    reset_all();
    check_id();
    load_case("early_fb");
    run_stride = 1;
    run_fn_delay = 0;
    run_fn_send = 0;
    run_limit = 60000;
    check_defaults();
    run_case();

    last_sample = 2500 * int'(expect_line[9]) - 1;
    note($sformatf("early_fb: command ended at stream sample %0d", sample_next));
    if ((run_int_status & (INT_DONE | INT_ERROR | INT_TIMING)) !== INT_ERROR)
      fail($sformatf("early_fb: ended with INT_STATUS 0x%08x, expected ERROR alone", run_int_status));
    reg_read(REG_STATUS, status);
    expected = (32'(expect_line[9][7:0]) << 20) | (32'(case_code) << 16) | (32'h1 << ST_FB_FAIL)
               | (32'h1 << ST_CORE_READY);
    if (status !== expected)
      fail($sformatf("early_fb: STATUS 0x%08x, expected 0x%08x (FB_FAIL, TRIES %0d)", status, expected,
                     expect_line[9]));
    reg_expect(REG_FB_POS, 32'hFFFF_FFFF, expect_line[10][31:0], "early_fb, FB_POS");
    reg_expect(REG_FB_FREQ, 32'hFFFF_FFFF, expect_line[11][31:0], "early_fb, FB_FREQ");
    reg_expect(REG_FREEZE, 32'hFFFF_FFFF, expect_line[12][31:0], "early_fb, FREEZE");
    if (sample_next <= last_sample || sample_next > last_sample + 2500)
      fail($sformatf("early_fb: ended at stream sample %0d, expected after %0d and before another try's frame",
                     sample_next, last_sample));
    if (handoff_beats.size() != 0 || soft_values.size() != 0)
      fail($sformatf("early_fb: %0d handoff beats and %0d soft values after FB_FAIL", handoff_beats.size(),
                     soft_values.size()));
    recover();
  endtask

  // --------------------------------------------------------------------------
  // Run streams: backpressure and frame numbers early, late and twice
  // --------------------------------------------------------------------------

  // Holds handoff_ready low from the first beat of the timing record for
  // hold cycles, then gives random backpressure.
  task automatic hold_first_record(input int hold);
    logic [63:0] first_beat;
    handoff_ready_mode = 2;
    while (run_active && handoff_valid !== 1'b1)
      @(core_drive);
    if (!run_active)
      return;
    first_beat = handoff_data;
    repeat (hold) @(core_drive);
    if (handoff_valid !== 1'b1 || handoff_data !== first_beat)
      fail("timing record not held while handoff_ready was low");
    handoff_ready_mode = 1;
    handoff_ready_pct = 30;
  endtask

  // Soft-bit backpressure: random, with a long stall every 16 values.
  task automatic soft_stalls();
    soft_ready_mode = 1;
    soft_ready_pct = 40;
    while (run_active) begin
      @(core_drive);
      if (soft_valid && soft_values.size() % 16 == 15) begin
        soft_ready_mode = 2;
        wait_core(300);
        soft_ready_mode = 1;
        while (run_active && soft_values.size() % 16 == 15)
          @(core_drive);
      end
    end
    soft_ready_mode = 0;
  endtask

  // A frame number while the command runs, before step FN.
  task automatic early_frame_number();
    bit taken;
    while (run_active && handoff_valid !== 1'b1)
      @(core_drive);
    if (!run_active)
      return;
    fn_send(19'h1234, 100, taken);
    if (!taken)
      fail("early frame number not accepted");
  endtask

  // The stream starts 800 samples late, a whole number of 32-sample blocks,
  // so that the FB lies at 1,724 in its frame with the case's other results.
  task automatic test_streams();
    localparam int DELAY = 800;
    bit taken;
    logic [31:0] status;
    reset_all();
    check_id();
    load_case("nofb");
    run_skip = -DELAY;
    expect_line[10][11:0] = expect_line[10][11:0] + 12'(DELAY);
    expect_line[12] = expect_line[12] + 64'(DELAY);
    expect_line[19][35:24] = expect_line[19][35:24] + 12'(DELAY);
    run_stride = 1;
    run_fn_delay = 3000;
    run_fn_send = 1;
    run_limit = 250000;
    check_defaults();
    check_status_allowed = (32'h1 << ST_FN_EARLY) | (32'h1 << ST_FN_EXTRA);
    check_status_required = (32'h1 << ST_FN_EARLY) | (32'h1 << ST_FN_EXTRA);
    check_extra_flags = 8'h1 << FLAG_FN_EARLY;
    check_latency = 0;
    run_active = 1;
    run_fn_cycle = -1;
    fork
      hold_first_record(3000);
      soft_stalls();
      early_frame_number();
      begin
        // a second frame number right after the one that is used
        while (run_active && run_fn_cycle < 0)
          @(core_drive);
        if (run_active) begin
          wait_core(2);
          fn_send(19'h4321, 100, taken);
          if (!taken)
            fail("second frame number not accepted");
        end
      end
    join_none
    run_case();
    handoff_ready_mode = 0;
    soft_ready_mode = 0;
    wait_core(50);
    check_case(1, "streams");
    note($sformatf("streams: handoff_valid high for %0d cycles, soft_valid for %0d", handoff_valid_cycles,
                   soft_valid_cycles));

    // frame number while idle
    fn_send(19'h0777, 100, taken);
    if (!taken)
      fail("frame number while idle not accepted");
    wait_axi(10);
    reg_read(REG_STATUS, status);
    if (!status[ST_FN_EXTRA] || status[ST_BUSY])
      fail($sformatf("frame number while idle: STATUS 0x%08x, expected FN_EXTRA", status));
    reg_expect(REG_FN_RESULT, 32'h0007_FFFF, expect_line[7][31:0], "FN_RESULT after an idle frame number");
  endtask

  // A soft burst held in the port over ABORT and the next SB_ONLY of the
  // same cell. The burst of case boundary stops after HELD values, and
  // soft_ready stays low until 700 cycles after the next command's timing
  // record, when its trellis has finished. That command freezes the window of
  // case workload, whose FB frequency and position are the cell's table
  // words, so it gives that case's results. Both bursts must come out whole.
  task automatic soft_burst_over_abort();
    localparam int HELD = 20;
    logic [7:0]  first_expected [78];
    logic [7:0]  first_seen [$];
    logic [31:0] status;
    logic [31:0] int_status;
    longint      first;

    // SB_ONLY of case boundary, stopped by ABORT with its burst in the port
    load_case("boundary");
    for (int k = 0; k < 78; k++)
      first_expected[k] = expect_line[32 + k][7:0];
    reg_write(REG_CONTROL, expect_line[3][31:0]);
    reg_write(REG_SETTINGS, expect_line[4][31:0]);
    table_write(case_cell, 0, expect_line[5][31:0]);
    table_write(case_cell, 1, expect_line[6][31:0]);
    reg_write(REG_INT_STATUS, 32'h7);
    clear_streams();
    stop_stream();
    soft_ready_mode = 0;
    command(CMD_SB_ONLY);
    wait_core(24);
    start_stream(1);
    first = core_cycle;
    while (soft_values.size() < HELD && core_cycle < first + 40000)
      @(core_drive);
    soft_ready_mode = 2;
    soft_ready = 1'b0;
    command(CMD_ABORT);
    wait_end(2000, int_status);
    stop_stream();
    reg_read(REG_STATUS, status);
    if (int_status[1:0] !== 2'b10 || status !== 32'h0002_00A0)
      fail($sformatf("ABORT with the soft burst held: INT_STATUS 0x%08x STATUS 0x%08x, expected ERROR and 0x000200a0",
                     int_status, status));
    if (soft_valid !== 1'b1 || soft_values.size() != HELD)
      fail($sformatf("ABORT with the soft burst held: soft_valid %b with %0d values taken, expected the burst held after %0d",
                     soft_valid, soft_values.size(), HELD));
    first_seen = soft_values;
    reg_write(REG_INT_STATUS, 32'h7);

    // SB_ONLY on the frozen window of case workload, burst held until its trellis is done
    load_case("workload");
    case_code = CMD_SB_ONLY;
    expect_line[5] = {40'h0, expect_line[11][23:0]};
    expect_line[6] = {34'h0, expect_line[10][11:0], 18'h0};
    run_skip = int'(expect_line[12]) - 2500;
    expect_line[12] = 2500;
    run_soft_ahead = 78 - HELD;
    run_stride = 1;
    run_fn_delay = 3;
    run_fn_send = 1;
    run_limit = 60000;
    check_defaults();
    check_extra_flags = 8'h1 << FLAG_SB_ONLY;
    clear_streams();
    run_active = 1;
    fork
      begin
        while (run_active && handoff_beats.size() < 2)
          @(core_drive);
        wait_core(700);
        soft_ready_mode = 0;
        soft_ready = 1'b1;
      end
    join_none
    run_case();
    soft_ready_mode = 0;

    // rest of the first burst, then the command's own
    for (int k = HELD; k < 78 && soft_values.size() > 0; k++) begin
      first_seen.push_back(soft_values.pop_front());
      if (soft_lasts.pop_front() !== (k == 77))
        fail($sformatf("burst held over ABORT: soft_last wrong on value %0d", k));
      void'(soft_cycles.pop_front());
    end
    if (first_seen.size() != 78)
      fail($sformatf("burst held over ABORT: %0d values, expected 78", first_seen.size()));
    for (int k = 0; k < 78 && k < first_seen.size(); k++)
      if (first_seen[k] !== first_expected[k])
        fail($sformatf("burst held over ABORT: soft value %0d is %0d, expected %0d", k, $signed(first_seen[k]),
                       $signed(first_expected[k])));
    check_case(1, "SB_ONLY after a soft burst held over ABORT");
  endtask

  // --------------------------------------------------------------------------
  // Run commands: register rules, contention, NB_ESTIMATE, rejects, ABORT
  // --------------------------------------------------------------------------

  // A write and a read of one address offered in the same cycle.
  task automatic write_read_same_cycle(input logic [11:0] addr, input logic [31:0] value,
                                       input logic [31:0] mask, input string what);
    logic [31:0] seen;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    fork
      axi_write(addr, value, write_resp);
      axi_read(addr, seen, read_resp);
    join
    if (write_resp !== 2'b00 || read_resp !== 2'b00)
      fail($sformatf("%s: BRESP %b RRESP %b", what, write_resp, read_resp));
    if ((seen & mask) !== (value & mask))
      fail($sformatf("%s: read in the write's cycle returned 0x%08x, expected the new 0x%08x", what, seen, value));
  endtask

  task automatic register_rules();
    logic [31:0] value;
    logic [1:0]  resp;
    reg_expect(REG_COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND reads 0");
    reg_expect(REG_SETTINGS, 32'hFFFF_FFFF, SETTINGS_RESET, "SETTINGS after reset");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0020, "STATUS after reset");

    // read-only and unlisted addresses
    axi_write(REG_ID, 32'h0, resp);
    if (resp !== 2'b00)
      fail($sformatf("write to ID answered BRESP %b, expected OKAY", resp));
    reg_expect(REG_ID, 32'hFFFF_FF00, 32'h5341_0100, "ID after a write");
    axi_read(12'h01C, value, resp);
    if (resp !== 2'b10 || value !== 32'h0)
      fail($sformatf("read of 0x01C answered RRESP %b data 0x%08x, expected SLVERR and 0", resp, value));
    axi_write(12'h05C, 32'hFFFF_FFFF, resp);
    if (resp !== 2'b10)
      fail($sformatf("write to 0x05C answered BRESP %b, expected SLVERR", resp));
    axi_read(12'h3FC, value, resp);
    if (resp !== 2'b10 || value !== 32'h0)
      fail($sformatf("read of 0x3FC answered RRESP %b data 0x%08x, expected SLVERR and 0", resp, value));

    // fields, strobes and unused bits
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_00FF, "CONTROL unused bits");
    axi_write(REG_CONTROL, 32'h0000_0000, resp, 4'b0000);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_00FF, "CONTROL after a write with no strobe");
    axi_write(REG_CONTROL, 32'h0000_0034, resp, 4'b1000);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0034, "CONTROL after a write with one strobe");
    reg_write(REG_INT_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_INT_ENABLE, 32'hFFFF_FFFF, 32'h0000_0007, "INT_ENABLE unused bits");
    reg_write(REG_SETTINGS, 32'h00FF_FFFF);
    reg_expect(REG_SETTINGS, 32'hFFFF_FFFF, 32'h000F_FFFF, "SETTINGS unused bits");
    reg_write(REG_SETTINGS, SETTINGS_RESET);

    // one address written and read in the same cycle
    write_read_same_cycle(REG_CONTROL, 32'h0000_005A, 32'hFF, "CONTROL");
    write_read_same_cycle(REG_INT_ENABLE, 32'h0000_0005, 32'h7, "INT_ENABLE");
    write_read_same_cycle(REG_SETTINGS, 32'h0402_0C41, 32'hFFFF_FFFF, "SETTINGS");
    write_read_same_cycle(nbr_address(9, 12), 32'hA5A5_5A5A, 32'hFFFF_FFFF, "table word");
    table_image[16 * 9 + 12] = 32'hA5A5_5A5A;
    write_read_same_cycle(nbr_address(9, 13), 32'h0F0F_F0F0, 32'hFFFF_FFFF, "table word");
    table_image[16 * 9 + 13] = 32'h0F0F_F0F0;
    reg_write(REG_SETTINGS, SETTINGS_RESET);
    reg_write(REG_INT_ENABLE, 32'h0);
    reg_write(REG_CONTROL, 32'h0);
  endtask

  // Other commands and a wake while a command runs.
  task automatic reject_while_running();
    logic [31:0] value;
    wait_core(3000);
    reg_read(REG_STATUS, value);
    if (!value[ST_BUSY] || value[ST_REJECTED])
      fail($sformatf("STATUS 0x%08x before the rejected commands", value));
    command(CMD_HANDOFF);
    command(4'd11);
    reg_write(REG_CONTROL, expect_line[3][31:0] | 32'h1);
    @(core_drive);
    tb_wake = 1'b1;
    wait_core(4);
    tb_wake = 1'b0;
    wait_axi(8);
    reg_read(REG_STATUS, value);
    if (!value[ST_BUSY] || !value[ST_REJECTED] || value[19:16] !== case_code)
      fail($sformatf("STATUS 0x%08x after a command, an unknown code and a wake while busy", value));
    if (handoff_beats.size() != 0)
      fail("handoff beats from a rejected HANDOFF");
  endtask

  // Ends whatever still runs after a failed expectation, so that the next
  // part of the run starts from idle.
  task automatic recover();
    logic [31:0] value;
    logic [31:0] int_status;
    stop_stream();
    reg_read(REG_STATUS, value);
    if (value[ST_BUSY]) begin
      command(CMD_ABORT);
      wait_idle(4000, "recovery");
    end
    handoff_ready_mode = 0;
    soft_ready_mode = 0;
    wait_core(100);
    reg_write(REG_INT_STATUS, 32'h7);
    clear_streams();
  endtask

  // Failure endings: FB_FAIL and EQ_RANGE.
  task automatic failure_endings();
    logic [31:0]  value;
    logic [31:0]  int_status;
    logic [127:0] record;
    bit           ok;

    // one FB try on a frame without an FB
    load_case("nofb");
    reg_write(REG_SETTINGS, (SETTINGS_RESET & 32'hFFFF_00FF) | 32'h0000_0100);
    reg_write(REG_INT_STATUS, 32'h7);
    clear_streams();
    command(CMD_ACQUIRE);
    wait_core(24);
    start_stream(1);
    wait_end(40000, int_status);
    stop_stream();
    reg_read(REG_STATUS, value);
    if (int_status[2:0] !== 3'b010 || !value[ST_FB_FAIL] || value[27:20] !== 8'd1 || value[ST_RESULT])
      fail($sformatf("one FB try without an FB: INT_STATUS 0x%08x STATUS 0x%08x, expected ERROR, FB_FAIL, TRIES 1",
                     int_status, value));
    if (handoff_beats.size() != 0)
      fail("handoff beats after FB_FAIL");
    recover();
    reg_write(REG_SETTINGS, SETTINGS_RESET);

    // SB_ONLY with the SB 1,150 samples earlier, near the ring's start
    load_case("boundary");
    reg_write(REG_CONTROL, expect_line[3][31:0]);
    table_write(case_cell, 0, expect_line[5][31:0]);
    table_write(case_cell, 1, expect_line[6][31:0]);
    reg_write(REG_INT_STATUS, 32'h7);
    clear_streams();
    command(CMD_SB_ONLY);
    wait_core(24);
    start_stream_at(1, 1150);
    wait_end(35000, int_status);
    stop_stream();
    reg_read(REG_STATUS, value);
    if (int_status[2:0] !== 3'b110 || !value[ST_EQ_RANGE] || value[ST_RESULT])
      fail($sformatf("SB near the ring's start: INT_STATUS 0x%08x STATUS 0x%08x, expected ERROR, TIMING, EQ_RANGE",
                     int_status, value));
    take_record(10, "EQ_RANGE", record, ok);
    if (ok && record[11:0] !== expect_line[15][11:0] - 12'd1150)
      fail($sformatf("SB near the ring's start: p0 %0d, expected %0d", record[11:0], expect_line[15][11:0] - 1150));
    if (handoff_beats.size() != 0 || soft_values.size() != 0)
      fail("stream output after the timing record of an EQ_RANGE failure");
    recover();

    // SB_ONLY with the SB 1,150 samples later, past p0 = 2,281 near the ring's end
    reg_write(REG_INT_STATUS, 32'h7);
    clear_streams();
    command(CMD_SB_ONLY);
    wait_core(24);
    start_stream_at(1, -1150);
    wait_end(35000, int_status);
    stop_stream();
    reg_read(REG_STATUS, value);
    if (int_status[2:0] !== 3'b110 || !value[ST_EQ_RANGE] || value[ST_RESULT])
      fail($sformatf("SB near the ring's end: INT_STATUS 0x%08x STATUS 0x%08x, expected ERROR, TIMING, EQ_RANGE",
                     int_status, value));
    take_record(10, "EQ_RANGE late", record, ok);
    if (ok && record[11:0] !== expect_line[15][11:0] + 12'd1150)
      fail($sformatf("SB near the ring's end: p0 %0d, expected %0d", record[11:0], expect_line[15][11:0] + 1150));
    if (handoff_beats.size() != 0 || soft_values.size() != 0)
      fail("stream output after the timing record of a late EQ_RANGE failure");
    recover();
    reg_write(REG_CONTROL, 32'h0);
  endtask

  // FB_TRIES lowered from 8 to 1 in FB try 3, with two tries made. Only
  // zeros are sent, so no try finds an FB, and the step must end with FB_FAIL
  // at the end of try 3, before the stream reaches sample 9,999 of try 4.
  task automatic fb_tries_lowered();
    logic [31:0] value;
    logic [31:0] int_status;
    reg_write(REG_SETTINGS, (SETTINGS_RESET & 32'hFFFF_00FF) | 32'h0000_0800);
    reg_write(REG_INT_STATUS, 32'h7);
    clear_streams();
    command(CMD_ACQUIRE);
    wait_core(24);
    start_stream_at(1, -SAMPLE_DEPTH);
    wait_stream_index(5600);
    reg_read(REG_STATUS, value);
    if (!value[ST_BUSY] || value[4:1] != 4'd1 || value[27:20] !== 8'd2)
      fail($sformatf("FB_TRIES lowered: STATUS 0x%08x at sample 5,600, expected step 1 with TRIES 2", value));
    reg_write(REG_SETTINGS, (SETTINGS_RESET & 32'hFFFF_00FF) | 32'h0000_0100);
    reg_expect(REG_SETTINGS, 32'hFFFF_FFFF, (SETTINGS_RESET & 32'hFFFF_00FF) | 32'h0000_0100,
               "SETTINGS with FB_TRIES lowered to 1");
    wait_end(20000, int_status);
    note($sformatf("FB_TRIES lowered: command ended at stream sample %0d", sample_next));
    stop_stream();
    reg_read(REG_STATUS, value);
    if (int_status[1:0] !== 2'b10 || value !== 32'h0031_0120)
      fail($sformatf("FB_TRIES lowered to 1 after 2 tries: INT_STATUS 0x%08x STATUS 0x%08x, expected ERROR and 0x00310120",
                     int_status, value));
    if (sample_next >= 10000)
      fail($sformatf("FB_TRIES lowered to 1 after 2 tries: ended at stream sample %0d, after try 3", sample_next));
    if (handoff_beats.size() != 0)
      fail("handoff beats after FB_FAIL with FB_TRIES lowered");
    recover();
    reg_write(REG_SETTINGS, SETTINGS_RESET);
  endtask

  task automatic test_commands();
    logic [31:0] value;
    logic [31:0] words [10];
    logic [31:0] int_status;
    int          winner;
    int          first_handoff;

    reset_all();
    check_id();
    register_rules();

    // HANDOFF of a table cell
    table_fill(6);
    reg_write(REG_CONTROL, 32'h0000_0060);
    clear_streams();
    handoff_check(6, "HANDOFF of cell 6");
    cell_words(6, words);
    expect_table_results(words, "HANDOFF of cell 6");

    // NB_ESTIMATE with commands and a wake while it runs
    load_case("tsc");
    run_stride = 1;
    run_fn_send = 0;
    run_limit = 100000;
    check_defaults();
    check_status_allowed = 32'h1 << ST_REJECTED;
    check_status_required = 32'h1 << ST_REJECTED;
    run_active = 1;
    fork
      reject_while_running();
    join_none
    run_case();
    check_case(1, "NB_ESTIMATE");
    reg_write(REG_CONTROL, 32'h0);

    // ABORT during the ring step of ACQUIRE
    load_case("workload");
    reg_write(REG_INT_ENABLE, 32'h7);
    clear_streams();
    command(CMD_ACQUIRE);
    wait_core(24);
    start_stream(1);
    wait_core(6000);
    command(CMD_ABORT);
    wait_end(2000, int_status);
    stop_stream();
    reg_read(REG_STATUS, value);
    if (int_status[2:0] !== 3'b010 || !value[ST_ABORTED] || value[ST_RESULT] || value[ST_BUSY]
        || value[19:16] !== CMD_ACQUIRE)
      fail($sformatf("ABORT in the ring step: INT_STATUS 0x%08x STATUS 0x%08x", int_status, value));
    if (handoff_beats.size() != 0 || soft_values.size() != 0)
      fail("stream output after ABORT in the ring step");

    // wake while idle starts ACQUIRE
    reg_write(REG_CONTROL, 32'h0000_0061);
    @(core_drive);
    tb_wake = 1'b1;
    wait_core(3);
    tb_wake = 1'b0;
    wait_axi(6);
    reg_read(REG_STATUS, value);
    if (!value[ST_BUSY] || value[19:16] !== CMD_ACQUIRE || value[ST_REJECTED])
      fail($sformatf("wake while idle: STATUS 0x%08x, expected ACQUIRE running", value));
    command(CMD_ABORT);
    wait_end(2000, int_status);
    if (int_status[2:0] !== 3'b010)
      fail($sformatf("ABORT of a woken ACQUIRE: INT_STATUS 0x%08x", int_status));

    // command and wake swept across each other
    first_handoff = -1;
    for (int offset = 0; offset < 10; offset++) begin
      clear_streams();
      fork
        command(CMD_HANDOFF);
        begin
          @(axi_drive);
          repeat (offset) @(core_drive);
          tb_wake = 1'b1;
          wait_core(3);
          tb_wake = 1'b0;
        end
      join
      wait_axi(40);
      reg_read(REG_STATUS, value);
      winner = value[19:16];
      if (!value[ST_REJECTED])
        fail($sformatf("command and wake at offset %0d: STATUS 0x%08x without REJECTED", offset, value));
      if (winner == CMD_HANDOFF) begin
        if (first_handoff < 0)
          first_handoff = offset;
        if (value[ST_BUSY] || handoff_beats.size() != 4)
          fail($sformatf("command and wake at offset %0d: HANDOFF taken but STATUS 0x%08x, %0d beats", offset,
                         value, handoff_beats.size()));
        wait_end(2000, int_status);
      end
      else if (winner == CMD_ACQUIRE) begin
        if (first_handoff >= 0)
          fail($sformatf("command and wake at offset %0d: the wake won after the command had won at offset %0d",
                         offset, first_handoff));
        if (handoff_beats.size() != 0)
          fail($sformatf("command and wake at offset %0d: ACQUIRE taken but HANDOFF records came out", offset));
        command(CMD_ABORT);
        wait_end(2000, int_status);
      end
      else begin
        fail($sformatf("command and wake at offset %0d: STATUS 0x%08x names neither", offset, value));
      end
      reg_write(REG_INT_STATUS, 32'h7);
    end
    note($sformatf("command and wake: the command wins from offset %0d", first_handoff));
    if (first_handoff <= 0)
      fail("the wake never came first in the sweep, so the same cycle was not crossed");

    failure_endings();
    fb_tries_lowered();
  endtask

  // --------------------------------------------------------------------------
  // Run resets: each reset alone in mid-traffic and at its minimum length
  // --------------------------------------------------------------------------

  task automatic wait_stream_index(input int index);
    while (sample_next < index)
      @(core_drive);
  endtask

  task automatic wait_step(input int step, input longint limit);
    logic [31:0] status;
    longint first;
    first = core_cycle;
    status = 32'h0;
    while (status[4:1] != step) begin
      wait_core(100);
      reg_read(REG_STATUS, status);
      if (core_cycle - first > limit) begin
        fail($sformatf("step %0d not reached within %0d cycles (STATUS 0x%08x)", step, limit, status));
        return;
      end
    end
  endtask

  // Sample reset in mid-traffic: the stream stops at the assertion and
  // starts again from line 0 at the fifth sample_clk edge after the
  // release, which must then be the first sample written.
  task automatic sample_reset_restart(input int stride);
    pulse_sample_reset_stop(0.0);
    repeat (5) @(sample_drive);
    start_stream(stride);
  endtask

  task automatic pulse_sample_reset_stop(input real extra_ns);
    #(($urandom % 1000) * period_ns / 1000.0);
    sample_rst_n = 1'b0;
    stop_stream();
    #(sample_reset_ns() + 0.01 + extra_ns);
    sample_rst_n = 1'b1;
  endtask

  // Accesses while the core is in reset, then a command in the first cycle
  // in which CORE_READY reads 1.
  task automatic core_reset_accesses(input int cell_index, input string what);
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0]  resp;
    fork
      pulse_core_reset(0.0);
      begin
        while (rst_n)
          @(axi_drive);
        reg_read(REG_STATUS, status);
        if (status !== 32'h0)
          fail($sformatf("%s: STATUS 0x%08x while rst_n is low, expected 0", what, status));
        axi_write(REG_COMMAND, {28'h0, CMD_HANDOFF}, resp);
        if (resp !== 2'b10)
          fail($sformatf("%s: COMMAND during the core reset answered BRESP %b, expected SLVERR", what, resp));
        axi_read(nbr_address(cell_index, 0), value, resp);
        if (resp !== 2'b10)
          fail($sformatf("%s: table read during the core reset answered RRESP %b, expected SLVERR", what, resp));
      end
    join
    status = 32'h0;
    while (!status[ST_CORE_READY]) begin
      axi_read(REG_STATUS, status, resp);
      if (resp !== 2'b00)
        fail($sformatf("%s: STATUS read after the core reset answered RRESP %b", what, resp));
    end
    if (status !== 32'h0000_0020)
      fail($sformatf("%s: STATUS 0x%08x after the core reset, expected CORE_READY alone", what, status));
    clear_streams();
    handoff_check(cell_index, {what, ", HANDOFF in the first cycle after the reset"});
  endtask

  // The port VALID and READY flip-flops leave reset straight from their
  // port, so a release next to a clock edge can fall in their recovery or
  // removal window. They must load their reset value at the first two edges
  // after the release, the second of which releases the internal reset, so
  // that such a release cannot change them. The READY outputs rise at the
  // third edge.
  localparam int RELEASE_EDGES = 2;

  task automatic core_flags_after_release(input string what);
    for (int edge_index = 1; edge_index <= RELEASE_EDGES + 1; edge_index++) begin
      @(posedge clk);
      @(core_sample);
      if (edge_index <= RELEASE_EDGES && {handoff_valid, handoff_last, soft_valid, fn_ready} !== 4'b0000)
        fail($sformatf("%s: clk edge %0d after the release, handoff_valid %b handoff_last %b soft_valid %b fn_ready %b",
                       what, edge_index, handoff_valid, handoff_last, soft_valid, fn_ready));
      if (edge_index > RELEASE_EDGES && fn_ready !== 1'b1)
        fail($sformatf("%s: fn_ready %b at clk edge %0d after the release, expected high", what, fn_ready,
                       edge_index));
      if (edge_index == RELEASE_EDGES) begin
        fn_valid = 1'b0;
        fn_data = 19'h0;
      end
    end
  endtask

  task automatic axi_flags_after_release(input string what);
    for (int edge_index = 1; edge_index <= RELEASE_EDGES + 1; edge_index++) begin
      @(posedge axi_clk);
      @(axi_sample);
      if (edge_index <= RELEASE_EDGES
          && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000)
        fail($sformatf("%s: axi_clk edge %0d after the release, awready %b wready %b arready %b bvalid %b rvalid %b",
                       what, edge_index, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                       s_axi_rvalid));
      if (edge_index > RELEASE_EDGES && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
        fail($sformatf("%s: awready %b wready %b arready %b at axi_clk edge %0d after the release, expected high",
                       what, s_axi_awready, s_axi_wready, s_axi_arready, edge_index));
      if (edge_index == RELEASE_EDGES) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
  endtask

  // A reset of rst_n, axi_aresetn or both, released offset_ns from a rising
  // edge of the port's clock (axi_clk for both). Every input that would set
  // a flag is active through the release. No AXI master holds a VALID
  // through its reset, but this shows a flag that leaves reset early.
  task automatic release_near_edge(input bit core, input bit axi, input real offset_ns);
    string what;
    logic  bready_kept;
    logic  rready_kept;
    int    handoff_mode_kept;
    int    soft_mode_kept;

    if (core && axi)
      what = "rst_n and axi_aresetn released";
    else if (core)
      what = "rst_n released";
    else
      what = "axi_aresetn released";
    if (offset_ns < 0.0)
      what = $sformatf("%s %.2f ns before", what, -offset_ns);
    else
      what = $sformatf("%s %.2f ns after", what, offset_ns);
    if (axi)
      what = {what, " an axi_clk edge"};
    else
      what = {what, " a clk edge"};

    #(($urandom % 1000) * period_ns / 1000.0);
    if (core)
      rst_n = 1'b0;
    if (axi)
      axi_aresetn = 1'b0;
    #((core ? core_reset_ns() : axi_reset_ns()) + 0.01);

    // inputs active
    handoff_mode_kept = handoff_ready_mode;
    soft_mode_kept = soft_ready_mode;
    bready_kept = s_axi_bready;
    rready_kept = s_axi_rready;
    if (core) begin
      handoff_ready_mode = 0;
      soft_ready_mode = 0;
      fn_data = 19'h1_2345;
      fn_valid = 1'b1;
    end
    if (axi) begin
      s_axi_awaddr = REG_ID;
      s_axi_wdata = 32'h0;
      s_axi_wstrb = 4'h0;
      s_axi_araddr = REG_ID;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_arvalid = 1'b1;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
    end

    // release next to the edge
    if (axi)
      @(axi_drive);
    else
      @(core_drive);
    #(period_ns / 2.0 + offset_ns);
    if (core)
      rst_n = 1'b1;
    if (axi)
      axi_aresetn = 1'b1;

    fork
      if (core)
        core_flags_after_release(what);
      if (axi)
        axi_flags_after_release(what);
    join

    handoff_ready_mode = handoff_mode_kept;
    soft_ready_mode = soft_mode_kept;
    s_axi_bready = bready_kept;
    s_axi_rready = rready_kept;
    s_axi_awaddr = 12'h000;
    s_axi_araddr = 12'h000;
    if (core)
      wait_core_ready(50);
  endtask

  // Each of rst_n, axi_aresetn and both, released near_ns before an edge,
  // near_ns after it and at a random point at least 0.3 ns from it.
  task automatic release_sweep(input real near_ns);
    real offset;
    for (int choice = 0; choice < 3; choice++) begin
      offset = (($urandom % 900) + 50) * period_ns / 2000.0;
      if ($urandom % 2)
        offset = -offset;
      release_near_edge(choice != 1, choice != 0, -near_ns);
      release_near_edge(choice != 1, choice != 0, near_ns);
      release_near_edge(choice != 1, choice != 0, offset);
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] int_status;

    reset_all();
    check_id();

    // Every table word is written first, because the closing check reads
    // all 256 and the SRAM starts with unknown contents.
    for (int c = 0; c < 16; c++)
      table_fill(c);

    // sample reset in the ring step and AXI reset in the search, in one ACQUIRE
    load_case("workload");
    reg_write(REG_CONTROL, expect_line[3][31:0]);
    reg_write(REG_SETTINGS, expect_line[4][31:0]);
    reg_write(REG_INT_ENABLE, 32'h7);
    clear_streams();
    run_stride = 1;
    run_fn_delay = 10;
    run_fn_send = 1;
    run_fn_taken = 0;
    run_fn_cycle = -1;
    run_active = 1;
    command(CMD_ACQUIRE);
    wait_core(24);
    start_stream(1);
    fork
      fn_responder();
    join_none
    wait_stream_index(600);
    sample_reset_restart(1);
    wait_step(4, 120000);
    pulse_axi_reset(0.0);
    reg_read(REG_STATUS, value);
    if (!value[ST_BUSY] || value[4:1] != 4)
      fail($sformatf("AXI reset in the search: STATUS 0x%08x, expected the search still running", value));
    expect_register_reset("AXI reset in the search");
    if (irq !== 1'b0)
      fail("irq high after the AXI reset");
    reg_write(REG_INT_ENABLE, 32'h7);
    wait_end(100000, run_int_status);
    run_active = 0;
    stop_stream();
    wait_core(4);
    check_defaults();
    check_timing_event = 0;
    check_status_allowed = 32'h1 << ST_BROKEN;
    check_status_required = 32'h1 << ST_BROKEN;
    check_case(1, "sample and AXI resets during ACQUIRE");

    // core reset in the ring step with samples flowing
    reg_write(REG_INT_STATUS, 32'h7);
    clear_streams();
    command(CMD_ACQUIRE);
    wait_core(24);
    start_stream(1);
    wait_stream_index(1200);
    reg_write(REG_CONTROL, 32'h0000_0040);
    core_reset_accesses(4, "core reset in the ring step");
    stop_stream();
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0040, "CONTROL kept through the core reset");
    reg_expect(REG_SETTINGS, 32'hFFFF_FFFF, expect_line[4][31:0], "SETTINGS kept through the core reset");
    reg_expect(REG_INT_ENABLE, 32'hFFFF_FFFF, 32'h7, "INT_ENABLE kept through the core reset");
    reg_read(REG_INT_STATUS, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("core reset: INT_STATUS 0x%08x, expected DONE of the HANDOFF alone", value));
    reg_write(REG_INT_STATUS, 32'h7);

    // each reset alone at its minimum length from idle
    pulse_core_reset(0.0);
    wait_core_ready(50);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0020, "STATUS after rst_n at its minimum length");
    pulse_axi_reset(0.0);
    expect_register_reset("axi_aresetn at its minimum length");
    pulse_sample_reset(0.0);
    reg_write(REG_CONTROL, 32'h0000_0040);
    handoff_check(4, "HANDOFF after sample_rst_n at its minimum length");
    fork
      pulse_core_reset(0.0);
      pulse_axi_reset(0.0);
      pulse_sample_reset(0.0);
    join
    expect_register_reset("all resets together at their minimum length");
    wait_core_ready(50);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0020, "STATUS after all resets together");

    // port flags across releases next to a clock edge
    release_sweep(0.3);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0020, "STATUS after the releases next to an edge");
    expect_register_reset("registers after the releases next to an edge");
    table_check_all("table after the resets");
  endtask

  // --------------------------------------------------------------------------
  // Run reset_sweep: resets across the cycles of transfers between clocks
  // --------------------------------------------------------------------------

  // AXI reset with a second read and a second write held behind responses
  // that are not taken. No response may follow the reset, and the held
  // write is dropped, so its table word keeps the old value.
  task automatic axi_reset_held();
    logic [31:0] value;
    bit          ar_fire;
    bit          aw_fire;
    bit          w_fire;
    int          reads;
    int          addresses;
    int          data;
    table_write(8, 10, 32'h1357_9BDF);
    reads = 0;
    addresses = 0;
    data = 0;
    @(axi_drive);
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr = REG_CONTROL;
    s_axi_wdata = 32'h0000_0011;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    repeat (24) begin
      ar_fire = s_axi_arvalid && s_axi_arready;
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      @(axi_drive);
      if (ar_fire) begin
        reads = reads + 1;
        s_axi_araddr = nbr_address(8, 11);
        s_axi_arvalid = reads < 2;
      end
      if (aw_fire) begin
        addresses = addresses + 1;
        s_axi_awaddr = nbr_address(8, 10);
        s_axi_awvalid = addresses < 2;
      end
      if (w_fire) begin
        data = data + 1;
        s_axi_wdata = 32'h2468_ACE0;
        s_axi_wvalid = data < 2;
      end
    end
    if (reads != 2 || addresses != 2 || data != 2)
      fail($sformatf("AXI slave took %0d read addresses, %0d write addresses and %0d data behind waiting responses",
                     reads, addresses, data));
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    pulse_axi_reset(0.0);
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    wait_axi(30);
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    reg_read(nbr_address(8, 10), value);
    if (value !== 32'h1357_9BDF)
      fail($sformatf("table word of a write held over the AXI reset reads 0x%08x, expected the old 0x13579bdf",
                     value));
    expect_register_reset("AXI reset with accesses held");
  endtask

  // Write responses taken while BREADY is held high for the given axi_clk
  // cycles.
  logic [1:0] responses_seen [$];

  task automatic take_responses(input int cycles);
    bit fire;
    responses_seen.delete();
    @(axi_drive);
    s_axi_bready = 1'b1;
    repeat (cycles) begin
      fire = axi_aresetn && s_axi_bvalid;
      if (fire)
        responses_seen.push_back(s_axi_bresp);
      @(axi_drive);
    end
    s_axi_bready = 1'b0;
  endtask

  // Idle with the given STATUS, no event and no record, for the given number
  // of STATUS reads about 100 cycles apart.
  // A command ends: the core goes idle with the status and the interrupt
  // events given, and the events are cleared.
  task automatic expect_command_end(input string what, input string after,
                                    input logic [31:0] status_expected, input string status_meaning,
                                    input logic [2:0] events_expected, input string events_meaning);
    logic [31:0] status;
    logic [31:0] value;
    wait_idle(4000, what);
    wait_axi(8);
    reg_read(REG_STATUS, status);
    if (status !== status_expected)
      fail($sformatf("%s: STATUS 0x%08x %s, expected %s", what, status, after, status_meaning));
    reg_read(REG_INT_STATUS, value);
    if (value[2:0] !== events_expected)
      fail($sformatf("%s: INT_STATUS 0x%08x %s, expected %s", what, value, after, events_meaning));
    reg_write(REG_INT_STATUS, 32'h7);
  endtask

  task automatic expect_no_command(input int polls, input logic [31:0] expected, input string what);
    logic [31:0] status;
    logic [31:0] value;
    for (int k = 0; k < polls; k++) begin
      wait_core(100);
      reg_read(REG_STATUS, status);
      if (status !== expected)
        fail($sformatf("%s: STATUS 0x%08x, expected 0x%08x", what, status, expected));
    end
    reg_read(REG_INT_STATUS, value);
    if (value[2:0] !== 3'b000)
      fail($sformatf("%s: INT_STATUS 0x%08x, expected no event", what, value));
    if (handoff_beats.size() != 0)
      fail($sformatf("%s: %0d handoff beats", what, handoff_beats.size()));
  endtask

  // ACQUIRE in step 1 (no samples are sent), neither rejected nor stopped.
  task automatic expect_acquire_waiting(input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[ST_BUSY] || status[4:1] != 4'd1 || status[19:16] !== CMD_ACQUIRE || status[14:6] != 0)
      fail($sformatf("%s: STATUS 0x%08x, expected ACQUIRE in step 1 with no flag", what, status));
  endtask

  // One COMMAND write of ACQUIRE after an AXI reset, so the command toggle
  // has moved once from its reset value, then rst_n alone. With pending 1
  // or 2 a COMMAND write of HANDOFF waits behind the first response, which
  // is taken during the core reset (1) or once CORE_READY is back (2).
  task automatic command_core_reset(input int pending, input string what);
    logic [31:0] status;
    logic [31:0] value;
    logic [127:0] record;
    logic [31:0] words [10];
    bit ok;
    cell_words(7, words);
    pulse_axi_reset(0.0);
    reg_write(REG_CONTROL, 32'h0000_0070);
    clear_streams();
    if (pending == 0) begin
      command(CMD_ACQUIRE);
    end
    else begin
      s_axi_bready = 1'b0;
      axi_offer_write(REG_COMMAND, {28'h0, CMD_ACQUIRE});
      axi_offer_write(REG_COMMAND, {28'h0, CMD_HANDOFF});
      wait_axi(4);
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
        fail($sformatf("%s: BVALID %b BRESP %b, expected the first response held", what, s_axi_bvalid, s_axi_bresp));
    end
    wait_axi(8);
    expect_acquire_waiting({what, ", before the reset"});

    // reset, the pending response taken inside it for pending 1
    fork
      pulse_core_reset(0.0);
      if (pending == 1) begin
        while (rst_n)
          @(core_drive);
        wait_core(8);
        take_responses(8);
        if (responses_seen.size() != 2 || responses_seen[0] !== 2'b00 || responses_seen[1] !== 2'b10)
          fail($sformatf("%s: %0d responses in the core reset (first %b), expected OKAY then SLVERR", what,
                         responses_seen.size(), (responses_seen.size() > 0) ? responses_seen[0] : 2'bxx));
      end
    join
    wait_core_ready(50);

    if (pending == 2) begin
      take_responses(8);
      if (responses_seen.size() != 2 || responses_seen[0] !== 2'b00 || responses_seen[1] !== 2'b00)
        fail($sformatf("%s: %0d responses after the core reset, expected OKAY twice", what, responses_seen.size()));
      take_record(4000, what, record, ok);
      if (ok)
        expect_record(record, words_timing_record(words), {what, ", timing record of the pending HANDOFF"});
      take_record(4000, what, record, ok);
      if (ok)
        expect_record(record, words_state_record(words, 7), {what, ", state record of the pending HANDOFF"});
      expect_command_end(what, "after the pending HANDOFF", 32'h0004_8020, "RESULT and LAST_CMD 4",
                         3'b101, "DONE and TIMING of the HANDOFF alone");
      clear_streams();
      expect_no_command(2, 32'h0004_8020, {what, ", after the pending HANDOFF"});
    end
    else begin
      expect_no_command(3, 32'h0000_0020, {what, ", after the core reset"});
    end

    // The AXI reset returns the toggle, so the sequencer sees it move with
    // NOP as the code, which it ignores.
    pulse_axi_reset(0.0);
    expect_no_command(2, (pending == 2) ? 32'h0004_8020 : 32'h0000_0020, {what, ", then axi_aresetn"});

    // the next command is served
    reg_write(REG_CONTROL, 32'h0000_0070);
    handoff_check(7, {what, ", next HANDOFF"});
    reg_write(REG_INT_STATUS, 32'h7);
    clear_streams();
  endtask

  // One COMMAND write of ACQUIRE after an AXI reset, then axi_aresetn alone.
  // With pending set, a COMMAND write of HANDOFF waits behind the first
  // response, so the reset drops it.
  task automatic command_axi_reset(input bit pending, input string what);
    logic [31:0] status;
    logic [31:0] value;
    pulse_axi_reset(0.0);
    reg_write(REG_CONTROL, 32'h0000_0070);
    clear_streams();
    if (!pending) begin
      command(CMD_ACQUIRE);
    end
    else begin
      s_axi_bready = 1'b0;
      axi_offer_write(REG_COMMAND, {28'h0, CMD_ACQUIRE});
      axi_offer_write(REG_COMMAND, {28'h0, CMD_HANDOFF});
    end
    wait_axi(8);
    expect_acquire_waiting({what, ", before the reset"});

    pulse_axi_reset(0.0);
    if (pending) begin
      take_responses(20);
      if (responses_seen.size() != 0)
        fail($sformatf("%s: %0d write responses after the AXI reset, expected none", what, responses_seen.size()));
    end
    wait_axi(8);
    expect_acquire_waiting({what, ", after the reset"});
    expect_register_reset(what);
    if (handoff_beats.size() != 0)
      fail($sformatf("%s: %0d handoff beats after the reset", what, handoff_beats.size()));

    // ABORT ends the one command that software started
    command(CMD_ABORT);
    expect_command_end(what, "after ABORT", 32'h0001_00A0, "ABORTED and LAST_CMD 1", 3'b010, "ERROR alone");
    wait_core(400);
    reg_read(REG_STATUS, status);
    if (status !== 32'h0001_00A0 || handoff_beats.size() != 0)
      fail($sformatf("%s: STATUS 0x%08x and %0d handoff beats after ABORT, expected nothing started", what, status,
                     handoff_beats.size()));
  endtask

  // A COMMAND write with rst_n pulsed offset core cycles after it starts
  task automatic command_across_core_reset(input logic [3:0] code, input int offset, output logic [1:0] resp);
    fork
      axi_write(REG_COMMAND, {28'h0, code}, resp);
      begin
        repeat (offset) @(core_drive);
        pulse_core_reset(0.0);
      end
    join
  endtask

  // rst_n across the cycles of one COMMAND write of ACQUIRE. Whatever the
  // response, the core is idle after the reset and no command starts.
  task automatic command_core_reset_sweep();
    logic [1:0] resp;
    for (int offset = 0; offset < 12; offset++) begin
      pulse_axi_reset(0.0);
      clear_streams();
      command_across_core_reset(CMD_ACQUIRE, offset, resp);
      wait_core_ready(50);
      expect_no_command(2, 32'h0000_0020,
                        $sformatf("rst_n at cycle %0d of a COMMAND write of ACQUIRE (BRESP %b)", offset, resp));
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [31:0] words [10];
    logic [31:0] int_status;
    logic [1:0]  resp;
    int          beats;
    bit          done;
    longint      edge_cycle;

    // whatever state the design starts in
    reset_all();
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0020, "STATUS after the first reset");
    expect_register_reset("registers after the first reset");
    if (irq !== 1'b0 || handoff_valid !== 1'b0 || soft_valid !== 1'b0)
      fail("irq or a stream valid high after the first reset");
    check_id();
    release_sweep(0.05);

    // AXI reset across the cycles of register writes and reads
    for (int offset = 0; offset < 12; offset++) begin
      axi_aborted = 0;
      fork
        axi_write(REG_CONTROL, 32'h0000_00A5, resp);
        begin
          repeat (offset) @(core_drive);
          pulse_axi_reset(0.0);
        end
      join
      expect_register_reset($sformatf("axi_aresetn at cycle %0d of a CONTROL write", offset));
      reg_write(REG_SETTINGS, 32'h0302_0A11);
      fork
        begin
          logic [31:0] seen;
          axi_read(REG_SETTINGS, seen, resp);
          if (!axi_aborted && seen !== 32'h0302_0A11)
            fail($sformatf("SETTINGS read before the reset at cycle %0d returned 0x%08x", offset, seen));
        end
        begin
          repeat (offset) @(core_drive);
          pulse_axi_reset(0.0);
        end
      join
      reg_expect(REG_SETTINGS, 32'hFFFF_FFFF, SETTINGS_RESET,
                 $sformatf("SETTINGS after axi_aresetn at cycle %0d of a read", offset));
    end

    axi_reset_held();

    // core reset across the cycles of a COMMAND write and its HANDOFF
    table_fill(7);
    cell_words(7, words);
    for (int offset = 0; offset < 24; offset++) begin
      reg_write(REG_CONTROL, 32'h0000_0070);
      reg_write(REG_INT_ENABLE, 32'h0);
      reg_write(REG_INT_STATUS, 32'h7);
      clear_streams();
      command_across_core_reset(CMD_HANDOFF, offset, resp);
      if (resp === 2'b10 && handoff_beats.size() != 0)
        fail($sformatf("rst_n at cycle %0d of a HANDOFF: COMMAND answered SLVERR but records came out", offset));
      wait_core_ready(50);
      wait_core(40);
      reg_read(REG_INT_STATUS, value);
      beats = handoff_beats.size();
      done = value[0];
      if (done && beats != 4)
        fail($sformatf("rst_n at cycle %0d of a HANDOFF: DONE with %0d beats", offset, beats));
      if (!done && beats >= 4)
        fail($sformatf("rst_n at cycle %0d of a HANDOFF: all beats out but no DONE", offset));
      for (int k = 0; k < beats; k++) begin
        logic [127:0] expected;
        expected = (k < 2) ? words_timing_record(words) : words_state_record(words, 7);
        if (handoff_beats[k] !== expected[64 * (k % 2) +: 64])
          fail($sformatf("rst_n at cycle %0d of a HANDOFF: beat %0d is %h", offset, k, handoff_beats[k]));
      end
      reg_read(REG_STATUS, value);
      if (value[ST_BUSY])
        fail($sformatf("rst_n at cycle %0d of a HANDOFF: still busy after the reset", offset));
      wait_core(40);
      if (handoff_beats.size() != beats)
        fail($sformatf("rst_n at cycle %0d of a HANDOFF: beats after the reset", offset));
    end
    clear_streams();

    // each reset alone after one command toggle, and with a second command
    // waiting behind the first response
    command_core_reset(0, "rst_n after one COMMAND write");
    command_core_reset(1, "rst_n with a COMMAND write pending, response taken in the reset");
    command_core_reset(2, "rst_n with a COMMAND write pending, response taken after it");
    command_axi_reset(0, "axi_aresetn after one COMMAND write");
    command_axi_reset(1, "axi_aresetn with a COMMAND write pending");
    command_core_reset_sweep();

    // sample reset across the write-pointer crossing, ring running
    load_case("tsc");
    for (int point = 0; point < 3; point++) begin
      reg_write(REG_CONTROL, expect_line[3][31:0]);
      reg_write(REG_SETTINGS, expect_line[4][31:0]);
      table_write(case_cell, 0, expect_line[5][31:0]);
      reg_write(REG_INT_ENABLE, 32'h7);
      reg_write(REG_INT_STATUS, 32'h7);
      clear_streams();
      run_active = 1;
      command(CMD_NB_ESTIMATE);
      wait_core(24);
      start_stream(1);
      wait_stream_index(200 + 37 * point);
      // place the assertion at a chosen clk cycle after a FIFO write edge
      edge_cycle = stream_e1_cycle[(sample_next - 3) % STREAM_DEPTH];
      while (core_cycle < edge_cycle + 6 + ((3 * seed + point) % 6))
        @(core_drive);
      sample_reset_restart(1);
      wait_end(100000, run_int_status);
      run_active = 0;
      stop_stream();
      wait_core(4);
      check_defaults();
      check_status_allowed = 32'h1 << ST_BROKEN;
      check_status_required = 32'h1 << ST_BROKEN;
      check_case(1, $sformatf("NB_ESTIMATE with a sample reset at point %0d", point));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run events: start, done and interrupt events between the clocks
  // --------------------------------------------------------------------------

  // Judges a sticky event bit after a W1C write whose response was first
  // valid in core cycle written, so that the write took effect at the edge
  // that ended cycle written - 2. The event sets its bit at the first
  // axi_clk edge after its cycle, so the bit must survive a clear at or
  // before that edge and must be gone after a later one. Slack widens the
  // window for an event whose own cycle is known only within that many
  // cycles.
  function automatic void judge_event_bit(input logic seen, input longint event_cycle, input int slack,
                                          input longint written, input string what);
    if (written <= event_cycle + 2 && seen !== 1'b1)
      fail($sformatf("%s event of cycle %0d lost: cleared by the write answered in cycle %0d", what, event_cycle,
                     written));
    if (written > event_cycle + slack + 4 && seen !== 1'b0)
      fail($sformatf("%s event of cycle %0d seen again after the clear answered in cycle %0d", what, event_cycle,
                     written));
  endfunction

  task automatic test_events();
    logic [31:0]  words [10];
    logic [31:0]  value;
    logic [127:0] record;
    bit           ok;
    longint       timing_event;
    longint       done_event;
    longint       cleared;
    int           delay;
    int           rounds;

    reset_all();
    check_id();
    table_fill(5);
    cell_words(5, words);
    reg_write(REG_CONTROL, 32'h0000_0050);
    reg_write(REG_INT_ENABLE, 32'h7);
    reg_expect(REG_INT_STATUS, 32'h7, 32'h0, "INT_STATUS after reset");
    if (irq !== 1'b0)
      fail("irq high with INT_STATUS clear");

    // HANDOFF with a W1C clear swept across the TIMING and DONE events
    rounds = 48;
    for (int n = 0; n < rounds; n++) begin
      delay = n;
      axi_bready_pct = (n % 3 == 0) ? 40 : 100;
      handoff_ready_mode = (n % 4 == 3) ? 1 : 0;
      handoff_ready_pct = 60;
      clear_streams();
      repeat (n % 3) @(core_drive);
      command(CMD_HANDOFF);
      axi_bready_pct = 100;
      wait_axi(delay);
      reg_write(REG_INT_STATUS, 32'h7);
      cleared = axi_write_bvalid_cycle;
      while (handoff_beats.size() < 4) begin
        @(core_drive);
        if (core_cycle - cleared > 4000)
          break;
      end
      if (handoff_beats.size() != 4) begin
        fail($sformatf("HANDOFF %0d: %0d handoff beats, expected 4", n, handoff_beats.size()));
        clear_streams();
        wait_idle(4000, "events");
        reg_write(REG_INT_STATUS, 32'h7);
        continue;
      end
      timing_event = handoff_cycles[0] - 1;
      done_event = handoff_cycles[3];
      wait_idle(4000, "events");
      wait_axi(24);
      reg_read(REG_INT_STATUS, value);
      judge_event_bit(value[2], timing_event, 0, cleared, $sformatf("HANDOFF %0d TIMING", n));
      judge_event_bit(value[0], done_event, 8, cleared, $sformatf("HANDOFF %0d DONE", n));
      if (value[1] !== 1'b0)
        fail($sformatf("HANDOFF %0d raised ERROR (INT_STATUS 0x%08x)", n, value));
      take_record(10, "events", record, ok);
      if (ok)
        expect_record(record, words_timing_record(words), $sformatf("HANDOFF %0d timing record", n));
      take_record(10, "events", record, ok);
      if (ok)
        expect_record(record, words_state_record(words, 5), $sformatf("HANDOFF %0d state record", n));
      reg_read(REG_STATUS, value);
      if (value[ST_REJECTED] || !value[ST_RESULT] || value[19:16] !== CMD_HANDOFF)
        fail($sformatf("HANDOFF %0d: STATUS 0x%08x, expected RESULT, LAST_CMD 4 and no REJECTED", n, value));
      reg_read(REG_INT_STATUS, value);
      if (irq !== (value[2:0] != 3'b000))
        fail($sformatf("HANDOFF %0d: irq %b with INT_STATUS 0x%08x and all enabled", n, irq, value));
      reg_write(REG_INT_STATUS, value);
      wait_axi(3);
      if (irq !== 1'b0)
        fail($sformatf("HANDOFF %0d: irq still high after INT_STATUS was cleared", n));

      // no event may follow once the command has ended
      wait_axi(40);
      reg_read(REG_INT_STATUS, value);
      if (value[2:0] !== 3'b000)
        fail($sformatf("HANDOFF %0d: INT_STATUS 0x%08x after the command had ended and was cleared", n, value));
    end
    handoff_ready_mode = 0;

    // ERROR events: ABORT while the timing record waits in the port
    for (int n = 0; n < 8; n++) begin
      clear_streams();
      handoff_ready_mode = 2;
      command(CMD_HANDOFF);
      while (handoff_valid !== 1'b1)
        @(core_drive);
      wait_axi(n);
      command(CMD_ABORT);
      wait_idle(4000, "events abort");
      reg_read(REG_STATUS, value);
      if (!value[ST_ABORTED] || value[ST_RESULT])
        fail($sformatf("ABORT %0d: STATUS 0x%08x, expected ABORTED and no RESULT", n, value));
      wait_axi(8);
      reg_read(REG_INT_STATUS, value);
      if (value[2:0] !== 3'b110)
        fail($sformatf("ABORT %0d: INT_STATUS 0x%08x, expected ERROR and TIMING", n, value));
      if (irq !== 1'b1)
        fail($sformatf("ABORT %0d: irq low with INT_STATUS 0x%08x", n, value));
      reg_write(REG_INT_STATUS, value);
      handoff_ready_mode = 0;
      wait_core(200);
      if (handoff_beats.size() != 2) begin
        fail($sformatf("ABORT %0d: %0d beats after the abort, expected the timing record alone", n,
                       handoff_beats.size()));
      end
      else begin
        take_record(10, "events abort", record, ok);
        if (ok)
          expect_record(record, words_timing_record(words), $sformatf("ABORT %0d timing record", n));
      end
      reg_read(REG_INT_STATUS, value);
      if (value[2:0] !== 3'b000)
        fail($sformatf("ABORT %0d: INT_STATUS 0x%08x after the clear", n, value));
      clear_streams();
    end

    // HANDOFF behind a record that an ABORT left in the port
    clear_streams();
    handoff_ready_mode = 2;
    command(CMD_HANDOFF);
    while (handoff_valid !== 1'b1)
      @(core_drive);
    command(CMD_ABORT);
    wait_idle(4000, "ABORT before a HANDOFF");
    command(CMD_HANDOFF);
    wait_axi(40);
    reg_read(REG_STATUS, value);
    if (!value[ST_BUSY] || value[19:16] !== CMD_HANDOFF || handoff_beats.size() != 0)
      fail($sformatf("HANDOFF behind a held record: STATUS 0x%08x and %0d beats, expected it waiting", value,
                     handoff_beats.size()));
    handoff_ready_mode = 0;
    wait_idle(4000, "HANDOFF behind a held record");
    take_record(10, "held record", record, ok);
    if (ok)
      expect_record(record, words_timing_record(words), "timing record held over the next HANDOFF");
    take_record(10, "HANDOFF behind a held record", record, ok);
    if (ok)
      expect_record(record, words_timing_record(words), "HANDOFF behind a held record, timing record");
    take_record(10, "HANDOFF behind a held record", record, ok);
    if (ok)
      expect_record(record, words_state_record(words, 5), "HANDOFF behind a held record, state record");
    wait_axi(8);
    reg_read(REG_INT_STATUS, value);
    if (value[2:0] !== 3'b111)
      fail($sformatf("ABORT and HANDOFF behind a held record: INT_STATUS 0x%08x, expected all three events", value));
    reg_write(REG_INT_STATUS, value);
    clear_streams();

    // ABORT and unknown codes while idle raise no event
    command(CMD_ABORT);
    command(4'd9);
    wait_axi(40);
    reg_read(REG_INT_STATUS, value);
    if (value[2:0] !== 3'b000)
      fail($sformatf("ABORT or an unknown code while idle raised INT_STATUS 0x%08x", value));
    expect_status_bit(ST_REJECTED, 1'b1, "unknown command code");
    if (handoff_beats.size() != 0)
      fail("handoff beats after ABORT and an unknown code while idle");
  endtask

  // --------------------------------------------------------------------------
  // Run table: neighbor table under resets and contention
  // --------------------------------------------------------------------------

  // Register values after axi_aresetn.
  task automatic expect_register_reset(input string what);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, {what, ", CONTROL"});
    reg_expect(REG_SETTINGS, 32'hFFFF_FFFF, SETTINGS_RESET, {what, ", SETTINGS"});
    reg_expect(REG_INT_ENABLE, 32'hFFFF_FFFF, 32'h0, {what, ", INT_ENABLE"});
    reg_expect(REG_INT_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ", INT_STATUS"});
    reg_expect(REG_COMMAND, 32'hFFFF_FFFF, 32'h0, {what, ", COMMAND"});
  endtask

  int reset_writes_kept;
  int reset_writes_dropped;

  // One table write cut by a reset of the chosen domains at a given core
  // cycle after the write starts. The word must then hold its old or its
  // new value, and the image takes the one read back.
  task automatic table_write_reset(input int word_index, input int offset, input bit core, input bit axi,
                                   input string what);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          written;
    old_value = table_image[word_index];
    new_value = ~old_value ^ 32'h0101_0101;
    resp = 2'bxx;
    written = 0;
    axi_aborted = 0;
    fork
      begin
        axi_write(REG_NBR + 12'(4 * word_index), new_value, resp);
        written = 1;
      end
      begin
        repeat (offset) @(core_drive);
        fork
          if (core)
            pulse_core_reset(0.0);
          if (axi)
            pulse_axi_reset(0.0);
        join
      end
    join

    // access in the first cycle after the reset
    if (axi) begin
      reg_read(REG_NBR + 12'(4 * word_index), value);
      expect_register_reset(what);
    end
    else begin
      wait_core_ready(50);
      reg_read(REG_NBR + 12'(4 * word_index), value);
    end

    if (!axi_aborted && resp === 2'b00 && value !== new_value)
      fail($sformatf("%s: write answered OKAY but word %0d reads 0x%08x, not 0x%08x", what, word_index, value,
                     new_value));
    else if (value !== old_value && value !== new_value)
      fail($sformatf("%s: word %0d reads 0x%08x, neither old 0x%08x nor new 0x%08x", what, word_index, value,
                     old_value, new_value));
    if (value === new_value)
      reset_writes_kept = reset_writes_kept + 1;
    else
      reset_writes_dropped = reset_writes_dropped + 1;
    table_image[word_index] = value;
  endtask

  // Offers one write and returns once its address and data are both taken.
  task automatic axi_offer_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_fire;
    bit w_fire;
    int waited;
    @(axi_drive);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      @(axi_drive);
      if (aw_fire)
        s_axi_awvalid = 1'b0;
      if (w_fire)
        s_axi_wvalid = 1'b0;
      waited = waited + 1;
      if (waited > axi_timeout_cycles) begin
        fail($sformatf("write 0x%03x not taken", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
  endtask

  // The second write waits for the first response, so a read of its word
  // still returns the old value. The AXI reset then drops it, because its
  // request was never made, and the word keeps the old value. With ready
  // set, BREADY rises half a clk period before an axi_clk edge and the port
  // falls delay_ns later, ahead of that edge, so the port's clear of BVALID
  // meets BREADY and no handshake takes place.
  task automatic table_write_held(input bit ready, input real delay_ns, input string what);
    localparam logic [31:0] OLD_WORD = 32'h1357_9BDF;
    logic [31:0] new_word;
    logic [31:0] first_word;
    logic [31:0] value;
    new_word = $urandom ^ OLD_WORD;
    if (new_word == OLD_WORD)
      new_word = ~OLD_WORD;
    first_word = $urandom;
    table_write(8, 12, OLD_WORD);
    table_write(8, 13, ~first_word);

    // two table writes, BREADY low
    s_axi_bready = 1'b0;
    axi_offer_write(nbr_address(8, 13), first_word);
    axi_offer_write(nbr_address(8, 12), new_word);
    wait_axi(8);
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
      fail($sformatf("%s: first write BVALID %b BRESP %b while BREADY is low, expected OKAY held", what,
                     s_axi_bvalid, s_axi_bresp));

    // the held write is not performed, and reads pass it
    reg_read(nbr_address(8, 13), value);
    if (value !== first_word)
      fail($sformatf("%s: first written word reads 0x%08x, expected 0x%08x", what, value, first_word));
    reg_read(nbr_address(8, 12), value);
    if (value !== OLD_WORD)
      fail($sformatf("%s: write held behind a waiting response was performed: word reads 0x%08x, expected 0x%08x",
                     what, value, OLD_WORD));

    // AXI reset with the response still waiting
    if (ready) begin
      @(axi_drive);
      s_axi_bready = 1'b1;
      #(delay_ns);
      axi_aresetn = 1'b0;
      #(axi_reset_ns() + 0.01);
      axi_aresetn = 1'b1;
    end
    else begin
      pulse_axi_reset(0.0);
    end
    take_responses(20);
    if (responses_seen.size() != 0)
      fail($sformatf("%s: %0d write responses after axi_aresetn, expected none", what, responses_seen.size()));
    reg_read(nbr_address(8, 12), value);
    if (value !== OLD_WORD)
      fail($sformatf("%s: write held behind a waiting response, after axi_aresetn: word reads 0x%08x, expected 0x%08x",
                     what, value, OLD_WORD));
    table_image[16 * 8 + 13] = first_word;
    expect_register_reset(what);
  endtask

  task automatic test_table();
    logic [31:0]  words_old [10];
    logic [31:0]  words_new [10];
    logic [31:0]  value;
    logic [127:0] timing_seen;
    logic [127:0] state_seen;
    bit           ok;
    bit           ok_state;
    int           word_index;
    int           hits_old;
    int           hits_new;
    int           word_new [10];
    string        reset_names [3];

    reset_names = '{"axi_aresetn", "rst_n", "both resets"};
    reset_all();
    check_id();

    // every word written and read back
    for (int w = 0; w < 256; w++)
      table_write(w / 16, w % 16, {8'(w), 8'(~w), 8'(w * 37), 8'(w ^ 8'h5A)});
    table_check_all("first fill");

    // strobes: any strobe writes the whole word, none writes nothing
    reg_write(nbr_address(15, 15), 32'h1234_5678);
    begin
      logic [1:0] resp;
      axi_write(nbr_address(15, 15), 32'hCAFE_F00D, resp, 4'b0001);
      table_image[255] = 32'hCAFE_F00D;
      axi_write(nbr_address(15, 14), 32'h0BAD_0BAD, resp, 4'b0000);
    end
    table_check_all("byte strobes");

    // R5: AXI write of a word while HANDOFF reads the cell
    reg_write(REG_CONTROL, 32'h0000_0020);
    hits_old = 0;
    hits_new = 0;
    for (int w = 0; w < 10; w++)
      word_new[w] = 0;
    for (int w = 0; w < 10; w++) begin
      for (int d = 0; d < 12; d++) begin
        cell_words(2, words_old);
        words_new = words_old;
        words_new[w] = $urandom;
        clear_streams();
        fork
          begin
            if (d == 0) begin
              axi_write_pair(REG_COMMAND, {28'h0, CMD_HANDOFF}, nbr_address(2, w), words_new[w]);
              table_image[32 + w] = words_new[w];
            end
            else begin
              command(CMD_HANDOFF);
              wait_axi(d - 1);
              table_write(2, w, words_new[w]);
            end
          end
          begin
            take_record(4000, "table R5", timing_seen, ok);
            take_record(4000, "table R5", state_seen, ok_state);
          end
        join
        wait_idle(4000, "table R5");
        if (ok && ok_state) begin
          // Word 7 reaches no record, so SB_METRIC tells which word was read.
          if (w == 7) begin
            reg_read(REG_SB_METRIC, value);
            if (value === words_old[7]) begin
              hits_old = hits_old + 1;
            end
            else if (value === words_new[7]) begin
              hits_new = hits_new + 1;
              word_new[7] = word_new[7] + 1;
            end
            else
              fail($sformatf("R5 word 7 delay %0d: SB_METRIC 0x%08x is neither the old 0x%08x nor the new 0x%08x", d,
                             value, words_old[7], words_new[7]));
            expect_record(timing_seen, words_timing_record(words_old), "R5 word 7 timing record");
            expect_record(state_seen, words_state_record(words_old, 2), "R5 word 7 state record");
          end
          else if (timing_seen === words_timing_record(words_old)
                   && state_seen === words_state_record(words_old, 2)) begin
            hits_old = hits_old + 1;
            expect_table_results(words_old, $sformatf("R5 word %0d delay %0d, old word", w, d));
          end
          else if (timing_seen === words_timing_record(words_new)
                   && state_seen === words_state_record(words_new, 2)) begin
            hits_new = hits_new + 1;
            word_new[w] = word_new[w] + 1;
            expect_table_results(words_new, $sformatf("R5 word %0d delay %0d, new word", w, d));
          end
          else begin
            fail($sformatf("R5 word %0d delay %0d: records match neither the old nor the new word", w, d));
            expect_record(timing_seen, words_timing_record(words_new), "R5 timing record against the new word");
            expect_record(state_seen, words_state_record(words_new, 2), "R5 state record against the new word");
          end
        end
      end
    end
    for (int w = 0; w < 10; w++)
      note($sformatf("R5 word %0d: %0d of 12 HANDOFF reads saw the new word", w, word_new[w]));
    note($sformatf("R5 sweep: %0d HANDOFF reads saw the old word, %0d the new", hits_old, hits_new));
    if (hits_new == 0 || hits_old == 0)
      fail("R5 sweep never placed the write on both sides of the sequencer's read");

    // One more HANDOFF leaves the event toggles odd, so that an AXI reset
    // that failed to load the slave's copies would show a false event.
    handoff_check(2, "HANDOFF before the resets");

    // a table write held behind a waiting response, then an AXI reset, with
    // BREADY low and with BREADY rising as the port falls before an edge
    for (int k = 0; k < 3; k++)
      table_write_held(0, 0.0, $sformatf("held table write, BREADY low, reset %0d", k));
    for (int k = 0; k < 5; k++)
      table_write_held(1, (k + 0.5) * period_ns / 10.0,
                       $sformatf("held table write, BREADY high from %.2f ns before the port falls",
                                 (k + 0.5) * period_ns / 10.0));

    // R4: resets during a table write, each offset across the transaction
    word_index = 32;
    for (int kind = 0; kind < 3; kind++) begin
      reset_writes_kept = 0;
      reset_writes_dropped = 0;
      for (int offset = 0; offset < 24; offset++) begin
        table_write_reset(word_index, offset, kind != 0, kind != 1,
                          $sformatf("%s at cycle %0d of a table write", reset_names[kind], offset));
        word_index = word_index + 1;
      end
      note($sformatf("R4 %s: %0d writes kept, %0d dropped", reset_names[kind], reset_writes_kept,
                     reset_writes_dropped));
      if (reset_writes_kept == 0 || reset_writes_dropped == 0)
        fail($sformatf("R4 %s: the sweep did not cross the write's grant", reset_names[kind]));
    end
    table_check_all("after the resets");

    // the sequencer's own port still reads what was kept
    reg_write(REG_CONTROL, 32'h0000_0030);
    handoff_check(3, "HANDOFF after the resets");
  endtask

  // --------------------------------------------------------------------------
  // Run timeout: FN_TIMEOUT ending behind a record held in the port
  // --------------------------------------------------------------------------

  bit table_reads_paused;

  // Back-to-back reads of cell 5 from the first cycle of the state record,
  // when the sequencer starts its ten result writes, so that AXI accesses
  // meet them on port 0.
  task automatic table_reads_during_run();
    logic [31:0] value;
    int          w;
    while (run_active && !(handoff_valid === 1'b1 && handoff_beats.size() == 4))
      @(core_drive);
    w = 0;
    while (run_active && irq !== 1'b1) begin
      while (table_reads_paused)
        @(axi_drive);
      reg_read(nbr_address(5, w), value);
      if (value !== table_image[16 * 5 + w])
        fail($sformatf("table word %0d of cell 5 reads 0x%08x during the result write, expected 0x%08x", w, value,
                       table_image[16 * 5 + w]));
      w = (w + 1) % 16;
    end
  endtask

  // The frame number comes after the frame tick that ended step FN. The
  // state record is held in the port from that tick, so the command is
  // still in step 9 when the frame number arrives, and drops it.
  localparam logic [18:0] LATE_FN      = 19'h5A5A5;
  localparam logic [18:0] LATE_IDLE_FN = 19'h2C3C3;

  task automatic late_frame_number();
    logic [31:0] status;
    bit          taken;
    longint      first;
    while (run_active && soft_values.size() < 78)
      @(core_drive);
    wait_core(20);
    reg_read(REG_STATUS, status);
    if (!status[ST_BUSY] || status[4:1] != 4'd8)
      fail($sformatf("FN_TIMEOUT: STATUS 0x%08x after the last soft value, expected step 8", status));
    while (run_active && tb_frame_strobe !== 1'b1)
      @(core_drive);
    handoff_ready_mode = 2;

    // The table reads go on while the sequencer writes its result words,
    // and then pause, since back-to-back reads hold the read channel.
    wait_core(200);
    table_reads_paused = 1;
    first = core_cycle;
    status = 32'h0;
    while (run_active && status[4:1] != 4'd9 && core_cycle < first + 400)
      reg_read(REG_STATUS, status);
    if (status[4:1] != 4'd9)
      fail($sformatf("FN_TIMEOUT: STATUS 0x%08x after the frame tick, expected step 9", status));
    fn_send(LATE_FN, 10, taken);
    if (!taken)
      fail("late frame number not accepted");
    wait_axi(4);
    reg_read(REG_STATUS, status);
    if (!status[ST_BUSY] || status[4:1] != 4'd9 || !status[ST_FN_EXTRA] || !status[ST_FN_TIMEOUT] || status[ST_FN_EARLY])
      fail($sformatf("frame number after step FN: STATUS 0x%08x, expected step 9 with FN_TIMEOUT and FN_EXTRA", status));
    table_reads_paused = 0;
    handoff_ready_mode = 0;
  endtask

  // First SB_ONLY: the SB lies 720 samples early, and its frame number puts
  // T2 at 25. The correction then leaves the timebase late in its frame.
  // Second SB_ONLY: FN_TIMEOUT = 1, no frame number, its timing record
  // behind a HANDOFF record held in the port, and the last soft value held
  // until quarter bit 4,990, so that the first frame tick ends step FN.
  task automatic test_timeout();
    localparam int SHIFT = 720;
    logic [31:0]  value;
    logic [31:0]  status;
    logic [31:0]  words [10];
    logic [31:0]  stale [10];
    logic [127:0] record;
    logic [127:0] expected;
    bit           ok;
    int           qbits [2];
    int           frames [2];
    longint       first_cycle;
    longint       soft_end;
    longint       tick;
    longint       state_cycle;
    logic [127:0] state_record;
    bit           taken;

    reset_all();
    check_id();

    // correction that leaves the timebase late in its frame
    load_case("boundary");
    run_skip = SHIFT;
    run_x = int'(expect_line[18]) + 2 * SHIFT;
    run_fn_value = {expect_line[7][18:8], 5'd25, expect_line[7][2:0]};
    run_stride = 1;
    run_fn_delay = 3;
    run_fn_send = 1;
    run_limit = 60000;
    run_case();
    if ((run_int_status & (INT_DONE | INT_ERROR)) !== INT_DONE)
      fail($sformatf("SB_ONLY with the SB %0d samples early: INT_STATUS 0x%08x, expected DONE", SHIFT,
                     run_int_status));
    take_record(10, "early SB", record, ok);
    if (ok && record[11:0] !== expect_line[13][11:0] - 12'(SHIFT))
      fail($sformatf("SB %0d samples early: p0 %0d, expected %0d", SHIFT, record[11:0],
                     expect_line[13][11:0] - 12'(SHIFT)));
    run_adjustment(qbits[0], qbits[1], frames[0], frames[1]);
    reg_read(REG_SB_QBIT, value);
    if (value !== 32'(-qbits[0]) && value !== 32'(-qbits[1]))
      fail($sformatf("SB %0d samples early: SB_QBIT %0d, expected %0d or %0d", SHIFT, value, -qbits[0], -qbits[1]));
    reg_expect(REG_FN_RESULT, 32'h0007_FFFF, {13'h0, run_fn_value}, "SB early, FN_RESULT");
    take_record(10, "early SB", record, ok);
    if (ok && (record[82:64] !== run_fn_value || record[95:83] !== value[12:0]))
      fail($sformatf("SB %0d samples early: state record beat 1 %h", SHIFT, record[127:64]));
    if (soft_values.size() != 78)
      fail($sformatf("SB %0d samples early: %0d soft values", SHIFT, soft_values.size()));
    note($sformatf("timebase at quarter bit %0d after the correction", tb_q));

    // HANDOFF record left in the port by ABORT
    table_fill(5);
    cell_words(5, stale);
    reg_write(REG_CONTROL, 32'h0000_0050);
    clear_streams();
    handoff_ready_mode = 2;
    command(CMD_HANDOFF);
    while (handoff_valid !== 1'b1)
      @(core_drive);
    command(CMD_ABORT);
    wait_idle(4000, "ABORT of HANDOFF");
    reg_write(REG_INT_STATUS, 32'h7);

    // SB_ONLY that ends on the frame tick
    load_case("boundary");
    expect_line[4][31:24] = 8'd1;
    run_fn_send = 0;
    run_limit = 120000;
    soft_hold_from = 2500;
    soft_hold_until = 4990;
    soft_ready_mode = 3;
    clear_streams();
    first_cycle = core_cycle;
    run_active = 1;
    fork
      begin
        while (run_active && soft_values.size() == 0 && core_cycle < first_cycle + 32000)
          @(core_drive);
        handoff_ready_mode = 0;
        note($sformatf("handoff_ready raised with %0d soft values out", soft_values.size()));
      end
      begin
        while (run_active && soft_values.size() < 78)
          @(core_drive);
        note($sformatf("last soft value taken at quarter bit %0d", tb_q));
        table_reads_during_run();
      end
      late_frame_number();
    join_none
    run_case();
    soft_ready_mode = 0;
    handoff_ready_mode = 0;

    if ((run_int_status & (INT_DONE | INT_ERROR)) !== INT_ERROR)
      fail($sformatf("FN_TIMEOUT: INT_STATUS 0x%08x, expected ERROR", run_int_status));
    reg_read(REG_STATUS, status);
    if (status[ST_BUSY] || !status[ST_FN_TIMEOUT] || !status[ST_FN_EXTRA] || status[ST_RESULT]
        || status[19:16] !== CMD_SB_ONLY || (status[14:6] & ~((32'h1 << (ST_FN_TIMEOUT - 6)) | (32'h1 << (ST_FN_EXTRA - 6)))) != 0)
      fail($sformatf("FN_TIMEOUT: STATUS 0x%08x, expected FN_TIMEOUT and FN_EXTRA alone", status));

    // step FN ends at the first frame tick after the last soft value
    soft_end = (soft_cycles.size() == 78) ? soft_cycles[77] : -1;
    tick = -1;
    foreach (frame_strobe_cycles[k])
      if (tick < 0 && soft_end >= 0 && frame_strobe_cycles[k] > soft_end)
        tick = frame_strobe_cycles[k];
    state_cycle = (handoff_presented.size() >= 2) ? handoff_presented[handoff_presented.size() - 2] : -1;
    note($sformatf("last soft value in cycle %0d, frame strobe in cycle %0d, state record in cycle %0d", soft_end,
                   tick, state_cycle));
    if (soft_end < 0 || tick < 0 || state_cycle <= tick || state_cycle > tick + 20)
      fail($sformatf("FN_TIMEOUT: state record in cycle %0d, expected within 20 cycles of the frame strobe in %0d",
                     state_cycle, tick));

    // records: the held HANDOFF record, then the timing and state records
    take_record(10, "held HANDOFF", record, ok);
    if (ok)
      expect_record(record, words_timing_record(stale), "record held over the next command");
    take_record(10, "FN_TIMEOUT", record, ok);
    if (ok)
      expect_record(record, {expect_line[16], expect_line[15]}, "FN_TIMEOUT timing record");
    expected = {expect_line[20], expect_line[19]};
    expected[63:56] = (expected[63:56] & ~8'h0B) | (8'h1 << FLAG_FN_TIMEOUT);
    take_record(10, "FN_TIMEOUT", record, ok);
    if (ok && (record[63:0] !== expected[63:0] || record[127:104] !== 24'h0))
      fail($sformatf("FN_TIMEOUT state record %h %h, expected beat 0 %h", record[127:64], record[63:0],
                     expected[63:0]));
    state_record = record;
    if (state_record[82:64] === LATE_FN)
      fail("FN_TIMEOUT: the state record carries the late frame number");

    // results, soft values and the table words of the cell
    reg_expect(REG_SB_POS, 32'hFFFF_FFFF, expect_line[13][31:0], "FN_TIMEOUT, SB_POS");
    reg_expect(REG_SB_METRIC, 32'hFFFF_FFFF, expect_line[14][31:0], "FN_TIMEOUT, SB_METRIC");
    reg_expect(REG_EQ_RESULT, 32'hFFFF_FFFF, expect_line[17][31:0], "FN_TIMEOUT, EQ_RESULT");
    for (int k = 0; k < 78 && k < soft_values.size(); k++)
      if (soft_values[k] !== expect_line[32 + k][7:0])
        fail($sformatf("FN_TIMEOUT: soft value %0d is %0d, expected %0d", k, $signed(soft_values[k]),
                       $signed(expect_line[32 + k][7:0])));
    for (int w = 0; w < 10; w++)
      reg_read(nbr_address(case_cell, w), words[w]);
    if (words[0][23:0] !== expected[23:0] || words[1][29:0] !== {expected[35:24], expect_line[15][17:0]}
        || words[7] !== expect_line[14][31:0] || words[8][23:0] !== {expected[63:56], expected[55:44], expected[43:40]})
      fail($sformatf("FN_TIMEOUT: table words 0, 1, 7 and 8 read 0x%08x 0x%08x 0x%08x 0x%08x", words[0], words[1],
                     words[7], words[8]));
    for (int k = 0; k < 5; k++)
      if (words[2 + k][21:0] !== {expect_line[16], expect_line[15]}[18 + 22 * k +: 22])
        fail($sformatf("FN_TIMEOUT: table tap %0d is 0x%06x", k, words[2 + k][21:0]));
    if (words[9] !== state_record[95:64] || words[8][31:24] !== state_record[103:96])
      fail($sformatf("FN_TIMEOUT: table words 8 and 9 read 0x%08x 0x%08x, state record beat 1 %h", words[8], words[9],
                     state_record[127:64]));
    reg_read(REG_FN_RESULT, value);
    if (value[18:0] === LATE_FN)
      fail("FN_TIMEOUT: FN_RESULT holds the late frame number");

    // A timebase load would move the slot strobes by Qsb, which the next
    // slot strobe shows unless Qsb is a multiple of 625.
    run_timing(int'(expect_line[12]));
    run_adjustment(qbits[0], qbits[1], frames[0], frames[1]);
    if (qbits[0] % 625 == 0 || qbits[1] % 625 == 0)
      fail($sformatf("FN_TIMEOUT: Qsb %0d or %0d leaves a load unseen at the slot strobe", -qbits[0], -qbits[1]));

    // next cell: HANDOFF, a frame number while idle, NB_ESTIMATE
    table_fill(6);
    reg_write(REG_CONTROL, 32'h0000_0060);
    reg_write(REG_INT_STATUS, 32'h7);
    clear_streams();
    handoff_check(6, "HANDOFF of the next cell after FN_TIMEOUT");
    cell_words(6, words);
    expect_table_results(words, "HANDOFF of the next cell after FN_TIMEOUT");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0004_8020, "STATUS after the HANDOFF that follows FN_TIMEOUT");
    reg_write(REG_INT_STATUS, 32'h7);
    fn_send(LATE_IDLE_FN, 100, taken);
    if (!taken)
      fail("frame number while idle after FN_TIMEOUT not accepted");
    wait_axi(10);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0004_9020, "STATUS after a frame number while idle");
    reg_expect(REG_FN_RESULT, 32'hFFFF_FFFF, {words[8][31:24], 5'h0, words[9][18:0]},
               "FN_RESULT after a frame number while idle");
    reg_expect(REG_INT_STATUS, 32'h7, 32'h0, "INT_STATUS after a frame number while idle");

    load_case("rounding");
    expect_line[3][7:4] = 4'd6;
    case_cell = 6;
    run_stride = 1;
    run_fn_send = 0;
    run_limit = 100000;
    check_defaults();
    run_case();
    check_case(1, "NB_ESTIMATE of case rounding on the next cell after FN_TIMEOUT");
    wait_slot_strobe("no timebase load by the late frame numbers");
  endtask

  // --------------------------------------------------------------------------
  // Run endings: ABORT in the last cycle, FN_TIMEOUT lowered in step FN
  // --------------------------------------------------------------------------

  // Holds handoff_ready low once the given number of beats has been taken.
  task automatic hold_after_beats(input int beats);
    handoff_ready_mode = 0;
    while (handoff_beats.size() < beats)
      @(core_drive);
    handoff_ready_mode = 2;
    handoff_ready = 1'b0;
  endtask

  // ABORT written from the next axi_clk edge, with the held beat taken at the
  // edge that ends the clk cycle distance cycles from now.
  task automatic abort_across_release(input int distance);
    @(axi_drive);
    fork
      command(CMD_ABORT);
      begin
        repeat (distance) @(core_drive);
        handoff_ready_mode = 0;
        handoff_ready = 1'b1;
      end
    join
  endtask

  // Beat 1 of the HANDOFF state record is held and then taken at each
  // distance from an ABORT write. Taken early, the command ends before the
  // ABORT, which finds it idle (DONE with RESULT). Taken later, the ABORT
  // stops the command (ERROR with ABORTED, no RESULT). The first distance
  // without DONE puts the ABORT in the command's last cycle and is returned.
  task automatic abort_end_sweep(output int crossing);
    logic [31:0]  words [10];
    logic [31:0]  status;
    logic [31:0]  int_status;
    logic [127:0] record;
    bit           ok;
    crossing = -1;
    table_fill(5);
    cell_words(5, words);
    reg_write(REG_CONTROL, 32'h0000_0050);
    reg_write(REG_INT_STATUS, 32'h7);
    for (int distance = 0; distance < 16; distance++) begin
      clear_streams();
      fork
        hold_after_beats(3);
      join_none
      command(CMD_HANDOFF);
      while (!(handoff_valid === 1'b1 && handoff_last === 1'b1 && handoff_beats.size() == 3))
        @(core_drive);
      wait_core(100);
      abort_across_release(distance);
      wait_idle(4000, "ABORT across the end of HANDOFF");
      wait_axi(8);
      reg_read(REG_STATUS, status);
      reg_read(REG_INT_STATUS, int_status);
      reg_write(REG_INT_STATUS, 32'h7);
      if (status === 32'h0004_8020 && int_status[1:0] === 2'b01) begin
        if (crossing >= 0)
          fail($sformatf("ABORT across the end of HANDOFF: DONE at distance %0d after ERROR at %0d", distance,
                         crossing));
      end
      else begin
        if (crossing < 0)
          crossing = distance;
        if (status !== 32'h0004_00A0 || int_status[1:0] !== 2'b10)
          fail($sformatf("ABORT across the end of HANDOFF at distance %0d: STATUS 0x%08x INT_STATUS 0x%08x, expected 0x000400a0 with ERROR or 0x00048020 with DONE",
                         distance, status, int_status));
      end
      take_record(10, "ABORT across the end of HANDOFF", record, ok);
      if (ok)
        expect_record(record, words_timing_record(words), $sformatf("distance %0d, timing record", distance));
      take_record(10, "ABORT across the end of HANDOFF", record, ok);
      if (ok)
        expect_record(record, words_state_record(words, 5), $sformatf("distance %0d, state record", distance));
    end
    note($sformatf("ABORT across the end of HANDOFF: DONE up to distance %0d", crossing - 1));
    if (crossing <= 0)
      fail("ABORT across the end of HANDOFF: the sweep did not cross the last cycle");
    reg_write(REG_CONTROL, 32'h0);
  endtask

  // SB_ONLY of case boundary with the SB 720 samples early and a frame number
  // with T2 = 25, as in run timeout, which leaves the timebase late in its
  // frame. Beat 1 of its state record is held until the table words are
  // written and then taken at the HANDOFF sweep's crossing from an ABORT
  // write. Either ending of that sweep is allowed.
  task automatic abort_at_sb_only_end(input int crossing);
    localparam int SHIFT = 720;
    logic [31:0]  status;
    logic [127:0] record;
    bit           ok;
    load_case("boundary");
    run_skip = SHIFT;
    run_x = int'(expect_line[18]) + 2 * SHIFT;
    run_fn_value = {expect_line[7][18:8], 5'd25, expect_line[7][2:0]};
    run_stride = 1;
    run_fn_delay = 3;
    run_fn_send = 1;
    run_limit = 60000;
    clear_streams();
    run_active = 1;
    fork
      begin
        hold_after_beats(3);
        while (run_active && !(handoff_valid === 1'b1 && handoff_last === 1'b1))
          @(core_drive);
        wait_core(100);
        if (run_active)
          abort_across_release(crossing);
      end
    join_none
    run_case();
    handoff_ready_mode = 0;
    reg_read(REG_STATUS, status);
    if (status === 32'h0002_00A0 && (run_int_status & (INT_DONE | INT_ERROR)) === INT_ERROR)
      note("ABORT at the end of SB_ONLY: ERROR with ABORTED");
    else if (status === 32'h0002_8020 && (run_int_status & (INT_DONE | INT_ERROR)) === INT_DONE)
      note("ABORT at the end of SB_ONLY: DONE");
    else
      fail($sformatf("ABORT at the end of SB_ONLY: STATUS 0x%08x INT_STATUS 0x%08x, expected 0x000200a0 with ERROR or 0x00028020 with DONE",
                     status, run_int_status));
    take_record(10, "ABORT at the end of SB_ONLY", record, ok);
    if (ok && record[11:0] !== expect_line[13][11:0] - 12'(SHIFT))
      fail($sformatf("ABORT at the end of SB_ONLY: p0 %0d, expected %0d", record[11:0],
                     expect_line[13][11:0] - 12'(SHIFT)));
    take_record(10, "ABORT at the end of SB_ONLY", record, ok);
    if (ok && record[82:64] !== run_fn_value)
      fail($sformatf("ABORT at the end of SB_ONLY: state record beat 1 %h", record[127:64]));
    reg_expect(nbr_address(case_cell, 9), 32'h0007_FFFF, {13'h0, run_fn_value}, "ABORT at the end of SB_ONLY, table word 9");
    if (soft_values.size() != 78)
      fail($sformatf("ABORT at the end of SB_ONLY: %0d soft values", soft_values.size()));
    note($sformatf("timebase at quarter bit %0d after the correction", tb_q));
  endtask

  longint lowered_cycle;

  // In step FN with FN_TIMEOUT = 3 and two frame ticks counted, FN_TIMEOUT
  // is lowered to 1, which must end the step at once.
  task automatic lower_fn_timeout();
    logic [31:0] status;
    longint      soft_end;
    int          ticks;
    lowered_cycle = -1;
    while (run_active && soft_values.size() < 78)
      @(core_drive);
    soft_end = core_cycle;
    wait_core(20);
    reg_read(REG_STATUS, status);
    if (!status[ST_BUSY] || status[4:1] != 4'd8)
      fail($sformatf("FN_TIMEOUT lowered: STATUS 0x%08x after the last soft value, expected step 8", status));
    ticks = 0;
    while (run_active && ticks < 2) begin
      @(core_drive);
      if (tb_frame_strobe === 1'b1) begin
        ticks = ticks + 1;
        if (ticks == 1 && core_cycle > soft_end + 2000)
          fail($sformatf("FN_TIMEOUT lowered: first frame tick %0d cycles after the last soft value, expected within 2,000",
                         core_cycle - soft_end));
      end
    end
    wait_core(200);
    reg_read(REG_STATUS, status);
    if (!status[ST_BUSY] || status[4:1] != 4'd8)
      fail($sformatf("FN_TIMEOUT = 3: STATUS 0x%08x after two frame ticks, expected step 8", status));
    reg_write(REG_SETTINGS, 32'h0101_0C40);
    lowered_cycle = axi_write_bvalid_cycle;
    reg_expect(REG_SETTINGS, 32'hFFFF_FFFF, 32'h0101_0C40, "SETTINGS with FN_TIMEOUT lowered to 1");
    while (run_active && handoff_presented.size() < 3 && core_cycle < lowered_cycle + 2000)
      @(core_drive);
    if (handoff_presented.size() < 3) begin
      reg_read(REG_STATUS, status);
      fail($sformatf("FN_TIMEOUT lowered to 1 at a count of 2: no state record within 2,000 cycles (STATUS 0x%08x)",
                     status));
      command(CMD_ABORT);
    end
  endtask

  task automatic test_endings();
    logic [31:0]  status;
    logic [127:0] record;
    logic [127:0] expected;
    bit           ok;
    int           crossing;
    longint       state_cycle;

    reset_all();
    check_id();
    reg_write(REG_INT_ENABLE, 32'h7);
    abort_end_sweep(crossing);
    abort_at_sb_only_end((crossing > 0) ? crossing : 0);

    // SB_ONLY with no frame number and its last soft value held until
    // quarter bit 4,990, so that step FN starts just before a frame tick
    load_case("boundary");
    expect_line[4][31:24] = 8'd3;
    run_fn_send = 0;
    run_limit = 450000;
    soft_hold_from = 2500;
    soft_hold_until = 4990;
    soft_ready_mode = 3;
    clear_streams();
    run_active = 1;
    fork
      lower_fn_timeout();
    join_none
    run_case();
    soft_ready_mode = 0;

    if ((run_int_status & (INT_DONE | INT_ERROR)) !== INT_ERROR)
      fail($sformatf("FN_TIMEOUT lowered: INT_STATUS 0x%08x, expected ERROR", run_int_status));
    reg_read(REG_STATUS, status);
    if (status !== 32'h0002_2020)
      fail($sformatf("FN_TIMEOUT lowered: STATUS 0x%08x, expected 0x00022020 (FN_TIMEOUT alone)", status));
    state_cycle = (handoff_presented.size() >= 3) ? handoff_presented[2] : -1;
    note($sformatf("FN_TIMEOUT lowered in cycle %0d, state record in cycle %0d", lowered_cycle, state_cycle));
    if (lowered_cycle < 0 || state_cycle < lowered_cycle || state_cycle > lowered_cycle + 20)
      fail($sformatf("FN_TIMEOUT lowered: state record in cycle %0d, expected within 20 cycles of the write in %0d",
                     state_cycle, lowered_cycle));
    take_record(10, "FN_TIMEOUT lowered", record, ok);
    if (ok)
      expect_record(record, {expect_line[16], expect_line[15]}, "FN_TIMEOUT lowered, timing record");
    expected = {expect_line[20], expect_line[19]};
    expected[63:56] = (expected[63:56] & ~8'h0B) | (8'h1 << FLAG_FN_TIMEOUT);
    take_record(10, "FN_TIMEOUT lowered", record, ok);
    if (ok && (record[63:0] !== expected[63:0] || record[127:104] !== 24'h0))
      fail($sformatf("FN_TIMEOUT lowered: state record %h %h, expected beat 0 %h", record[127:64], record[63:0],
                     expected[63:0]));
    for (int k = 0; k < 78 && k < soft_values.size(); k++)
      if (soft_values[k] !== expect_line[32 + k][7:0])
        fail($sformatf("FN_TIMEOUT lowered: soft value %0d is %0d, expected %0d", k, $signed(soft_values[k]),
                       $signed(expect_line[32 + k][7:0])));
    reg_write(REG_SETTINGS, SETTINGS_RESET);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  initial begin : main
    read_settings();
    bench_init();
    if (test_name == "workload") begin
      sample_ppm = 0;
      sample_period_ns = 6.0 * period_ns;
      sample_phase_ns = 4.0;
    end
    fork
      run_core_clocks();
      run_sample_clock();
    join_none
    case (test_name)
      "resets": begin
        watchdog_cycles = 150000;
        test_resets();
      end
      "reset_sweep": begin
        watchdog_cycles = 120000;
        test_reset_sweep();
      end
      "commands": begin
        watchdog_cycles = 200000;
        test_commands();
      end
      "boundary": begin
        watchdog_cycles = 60000;
        test_case_run("boundary", 1);
        if (int'(expect_line[13][11:0]) % lags + 8 < lags)
          fail($sformatf("case boundary: the window at p0 %0d lies inside one pass of %0d lags", expect_line[13][11:0],
                         lags));
        else
          note($sformatf("the true window at p0 %0d starts at lag %0d of a pass of %0d", expect_line[13][11:0],
                         int'(expect_line[13][11:0]) % lags, lags));
      end
      "late_fb": begin
        watchdog_cycles = 520000;
        test_late_fb();
        test_far_sb();
        test_case_run("tail_fb", 1);
        test_early_fb();
      end
      "tail_fb": begin
        watchdog_cycles = 80000;
        test_case_run("tail_fb", 1);
      end
      "early_fb": begin
        watchdog_cycles = 80000;
        test_early_fb();
      end
      "streams": begin
        watchdog_cycles = 220000;
        test_streams();
        soft_burst_over_abort();
      end
      "workload": begin
        watchdog_cycles = 150000;
        test_workload();
      end
      "table": begin
        watchdog_cycles = 60000;
        test_table();
      end
      "events": begin
        watchdog_cycles = 40000;
        test_events();
      end
      "timeout": begin
        watchdog_cycles = 150000;
        test_timeout();
      end
      "endings": begin
        watchdog_cycles = 480000;
        test_endings();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
