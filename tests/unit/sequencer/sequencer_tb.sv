// ============================================================================
// sequencer_tb.sv : sequencer and decoder ports against simple stand-ins
// ============================================================================

`timescale 1ns/1ps

module sequencer_tb;
  import serang_pkg::*;

  localparam int LAGS       = 32;
  localparam int SB_READS_N  = 12482;
  localparam int TSC_READS_N = 6478;

  // scenario values
  localparam logic [11:0]  FB_POS     = 12'd300;
  localparam logic [23:0]  FB_FREQ    = 24'hFF1234;
  localparam logic [11:0]  PEAK_POS   = 12'd1184;
  localparam logic [5:0]   PEAK_FRAC  = 6'd21;
  localparam logic [31:0]  PEAK_METRIC = 32'h0001_2345;
  localparam logic [3:0]   EQ_STATE   = 4'd9;
  localparam logic [11:0]  EQ_METRIC  = 12'h5A3;
  localparam logic [18:0]  FN_VALUE   = 19'h2_3456;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.41 clk = !clk;

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // DUT and ports
  // --------------------------------------------------------------------------

  logic [REG_CFG_W-1:0] cfg;
  logic                 cmd_toggle = 1'b0;
  logic [3:0]           cmd_code = 4'd0;
  logic                 nbr_req_toggle = 1'b0;
  logic                 nbr_req_write = 1'b0;
  logic [7:0]           nbr_req_addr = 8'd0;
  logic [31:0]          nbr_req_wdata = 32'd0;
  logic                 nbr_ack_toggle;
  logic [31:0]          nbr_ack_rdata;
  logic [REG_STS_W-1:0] status;
  logic [2:0]           evt_toggle;
  logic                 wake = 1'b0;

  logic        ring_run;
  logic        ring_start;
  logic [11:0] wr_addr = 12'd0;
  logic [23:0] wr_count = 24'd0;
  logic        broken = 1'b0;
  logic        rd_en;
  logic [11:0] rd_addr;
  logic [11:0] rd_index;
  logic [23:0] nco_freq;
  logic        rot_valid;

  logic        fb_in_valid, fb_in_first, fb_in_next, fb_in_last;
  logic [7:0]  fb_threshold;
  logic        fb_done = 1'b0;
  logic        fb_found = 1'b0;

  logic         corr_tsc_mode;
  logic [2:0]   corr_tsc;
  logic         corr_in_valid, corr_search_first, corr_search_last, corr_pass_first, corr_pass_last;
  logic         peak_valid = 1'b0;
  logic [109:0] peak_taps;

  logic         eq_taps_load;
  logic [109:0] eq_taps;
  logic         eq_in_valid, eq_in_first, eq_in_last;
  logic         eq_done = 1'b0;

  logic       soft_start;
  logic [9:0] soft_count;
  logic       soft_done;
  logic       soft_rd_en;
  logic [9:0] soft_raddr;
  logic [7:0] soft_rdata;
  logic       soft_we = 1'b0;
  logic [9:0] soft_waddr = 10'd0;
  logic [7:0] soft_wdata = 8'd0;
  logic [7:0] soft_data;
  logic       soft_valid, soft_last;
  logic       soft_ready = 1'b1;

  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_ready;
  logic [63:0]  handoff_data;
  logic         handoff_valid, handoff_last;
  logic         handoff_ready = 1'b1;

  logic [18:0] fn_data = 19'd0;
  logic        fn_valid = 1'b0;
  logic        fn_ready;
  logic        fnr_valid;
  logic [18:0] fnr_data;

  logic        tb_fn_load;
  logic [18:0] tb_fn_value;
  logic [7:0]  tb_fn_frames;
  logic        tb_adjust;
  logic [11:0] tb_adjust_qbits;
  logic [9:0]  tb_qbit = 10'd0;
  logic [2:0]  tb_slot = 3'd0;
  logic        tb_frame_tick = 1'b0;

  for (genvar k = 0; k < 10; k++) begin : g_taps
    assign peak_taps[11*k +: 11] = 11'(k * 97 + 5);
  end

  sequencer #(.LAGS (LAGS)) dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cfg (cfg), .cmd_toggle (cmd_toggle), .cmd_code (cmd_code),
    .nbr_req_toggle (nbr_req_toggle), .nbr_req_write (nbr_req_write),
    .nbr_req_addr (nbr_req_addr), .nbr_req_wdata (nbr_req_wdata),
    .nbr_ack_toggle (nbr_ack_toggle), .nbr_ack_rdata (nbr_ack_rdata),
    .status (status), .evt_toggle (evt_toggle), .wake (wake),
    .ring_run (ring_run), .ring_start (ring_start), .ring_wr_addr (wr_addr),
    .ring_count (wr_count), .ring_broken (broken),
    .rd_en (rd_en), .rd_addr (rd_addr), .rd_index (rd_index),
    .nco_freq (nco_freq), .rot_valid (rot_valid),
    .fb_in_valid (fb_in_valid), .fb_in_first (fb_in_first), .fb_in_next (fb_in_next), .fb_in_last (fb_in_last),
    .fb_threshold (fb_threshold), .fb_done (fb_done), .fb_found (fb_found),
    .fb_pos (FB_POS), .fb_prior (1'b0), .fb_freq (FB_FREQ), .fb_metric (16'h7777),
    .corr_tsc_mode (corr_tsc_mode), .corr_tsc (corr_tsc), .corr_in_valid (corr_in_valid),
    .corr_search_first (corr_search_first), .corr_search_last (corr_search_last),
    .corr_pass_first (corr_pass_first), .corr_pass_last (corr_pass_last),
    .peak_valid (peak_valid), .peak_pos (PEAK_POS), .peak_frac (PEAK_FRAC),
    .peak_taps (peak_taps), .peak_metric (PEAK_METRIC),
    .eq_taps_load (eq_taps_load), .eq_taps (eq_taps), .eq_in_valid (eq_in_valid),
    .eq_in_first (eq_in_first), .eq_in_last (eq_in_last), .eq_done (eq_done),
    .eq_state (EQ_STATE), .eq_metric (EQ_METRIC),
    .soft_start (soft_start), .soft_count (soft_count), .soft_done (soft_done),
    .rec_valid (rec_valid), .rec_data (rec_data), .rec_ready (rec_ready),
    .fn_valid (fnr_valid), .fn_data (fnr_data),
    .tb_fn_load (tb_fn_load), .tb_fn_value (tb_fn_value), .tb_fn_frames (tb_fn_frames),
    .tb_adjust (tb_adjust), .tb_adjust_qbits (tb_adjust_qbits),
    .tb_qbit (tb_qbit), .tb_slot (tb_slot), .tb_t1 (11'd0), .tb_t2 (5'd0), .tb_t3 (6'd0),
    .tb_frame_tick (tb_frame_tick)
  );

  handoff_port u_handoff (
    .clk (clk), .rst_n (rst_n), .port_rst_n (rst_n), .scan_en (1'b0),
    .in_valid (rec_valid), .in_data (rec_data), .in_ready (rec_ready),
    .handoff_data (handoff_data), .handoff_valid (handoff_valid),
    .handoff_last (handoff_last), .handoff_ready (handoff_ready)
  );

  sram_1024x8 u_soft_mem (
    .clk (clk), .en0 (soft_we), .we0 (soft_we), .addr0 (soft_waddr), .wdata0 (soft_wdata),
    .rdata0 (), .en1 (soft_rd_en), .addr1 (soft_raddr), .rdata1 (soft_rdata)
  );

  soft_port u_soft (
    .clk (clk), .rst_n (rst_n), .port_rst_n (rst_n),
    .start (soft_start), .count (soft_count), .done (soft_done),
    .rd_en (soft_rd_en), .rd_addr (soft_raddr), .rd_data (soft_rdata),
    .soft_data (soft_data), .soft_valid (soft_valid), .soft_last (soft_last),
    .soft_ready (soft_ready)
  );

  fn_port u_fn (
    .clk (clk), .rst_n (rst_n), .port_rst_n (rst_n),
    .fn_data (fn_data), .fn_valid (fn_valid), .fn_ready (fn_ready),
    .out_valid (fnr_valid), .out_data (fnr_data)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic       wake_en = 1'b0;
  logic [2:0] tsc = 3'd0;
  logic [3:0] cell_sel = 4'd2;
  logic [7:0] fb_tries = 8'd4;
  logic [3:0] sb_frames = 4'd1;
  logic [7:0] fn_timeout = 8'd0;

  assign cfg = {fn_timeout, sb_frames, fb_tries, 8'h40, cell_sel, tsc, wake_en};

  // --------------------------------------------------------------------------
  // Capture stand-in
  // --------------------------------------------------------------------------

  int        sample_gap = 4;
  int        sample_timer = 0;
  int        ring_mem [0:2499];
  logic      wp = 1'b0;
  logic [11:0] wp_addr = 12'd0;

  always @(posedge clk) begin
    if (rd_en && wp && (rd_addr == wp_addr)) begin
      $display("ERROR cycle %0d: read of ring address %0d in the cycle of its write", cycle, rd_addr);
      errors++;
    end
    wp <= 1'b0;
    if (ring_start) begin
      wr_addr      <= 12'd0;
      wr_count     <= 24'd0;
      sample_timer <= 0;
    end else if (sample_timer >= sample_gap) begin
      sample_timer <= 0;
      if (ring_run) begin
        ring_mem[wr_addr] <= wr_count;
        wp                <= 1'b1;
        wp_addr           <= wr_addr;
        wr_addr           <= (wr_addr == 12'd2499) ? 12'd0 : wr_addr + 12'd1;
        wr_count          <= wr_count + 24'd1;
      end
    end else begin
      sample_timer <= sample_timer + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Read path stand-in
  // --------------------------------------------------------------------------

  logic pv [0:7];
  int   pidx [0:7];
  int   pval [0:7];
  int   pcyc [0:7];

  always @(posedge clk) begin
    pv[0]   <= rd_en;
    pidx[0] <= rd_index;
    pval[0] <= ring_mem[rd_addr];
    pcyc[0] <= cycle;
    for (int s = 1; s < 8; s++) begin
      pv[s]   <= pv[s-1];
      pidx[s] <= pidx[s-1];
      pval[s] <= pval[s-1];
      pcyc[s] <= pcyc[s-1];
    end
  end

  assign rot_valid = pv[7];

  // --------------------------------------------------------------------------
  // Tag checks
  // --------------------------------------------------------------------------

  logic [31:0] sched_sb [0:SB_READS_N-1];
  logic [31:0] sched_tsc [0:TSC_READS_N-1];
  int search_i = 0;
  int search_first_cycle = 0;
  int search_last_cycle = 0;
  int fb_i = 0;
  int fb_base = 0;
  int eq_i = 0;
  int freeze_base = 0;
  int searches = 0;

  initial begin
    $readmemh("sched_sb.hex", sched_sb);
    $readmemh("sched_tsc.hex", sched_tsc);
  end

  task automatic fail(input string what);
    $display("ERROR cycle %0d: %s", cycle, what);
    errors++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (rot_valid != (fb_in_valid || corr_in_valid || eq_in_valid)) begin
        fail("consumer valid does not meet rot_valid");
      end
      if ((fb_in_valid + corr_in_valid + eq_in_valid) > 1) begin
        fail("two consumers selected");
      end

      // FB read
      if (fb_in_valid) begin
        if (fb_in_first) begin
          fb_i    = 0;
          fb_base = pval[7];
        end
        if (pidx[7] != fb_i) fail($sformatf("FB index %0d, expected %0d", pidx[7], fb_i));
        if (pval[7] != fb_base + fb_i) fail($sformatf("FB sample %0d, expected %0d", pval[7], fb_base + fb_i));
        if (fb_in_first != (fb_i == 0)) fail("fb_in_first");
        if (fb_in_first && (fb_in_next != (fb_base != 0))) fail("fb_in_next");
        if (fb_in_last != (fb_i == 2499)) fail("fb_in_last");
        if (fb_in_last && (fb_base % 2500 != 0)) fail("FB window not on a frame boundary");
        fb_i++;
      end

      // search
      if (corr_in_valid) begin : search_check
        logic [31:0] entry;
        int          expect_cycle;
        int          n;
        if (corr_search_first) begin
          search_i           = 0;
          search_first_cycle = pcyc[7];
          freeze_base        = pval[7];
        end
        entry        = corr_tsc_mode ? sched_tsc[search_i] : sched_sb[search_i];
        expect_cycle = entry[31:16];
        n            = entry[15:4];
        if (pidx[7] != n) fail($sformatf("search read %0d index %0d, expected %0d", search_i, pidx[7], n));
        if ((pcyc[7] - search_first_cycle) != expect_cycle) fail($sformatf("search read %0d at cycle %0d, expected %0d", search_i, pcyc[7] - search_first_cycle, expect_cycle));
        if ({corr_search_first, corr_search_last, corr_pass_first, corr_pass_last} != entry[3:0]) fail($sformatf("search tags at read %0d", search_i));
        if (pval[7] != freeze_base + (n % 2500)) fail($sformatf("search sample %0d at index %0d, expected %0d", pval[7], n, freeze_base + (n % 2500)));
        if (corr_search_last) begin
          search_last_cycle = pcyc[7];
          searches++;
          if (search_i != (corr_tsc_mode ? TSC_READS_N - 1 : SB_READS_N - 1)) fail("search length");
          $display("OBS search %0d reads %0d cycles %0d tsc %0d", searches, search_i + 1, search_last_cycle - search_first_cycle + 5, corr_tsc_mode);
        end
        search_i++;
      end

      // equalizer reads
      if (eq_in_valid) begin
        if (eq_in_first) eq_i = 0;
        if (pidx[7] != PEAK_POS - 84 + 2 * eq_i) fail($sformatf("EQ index %0d at k %0d", pidx[7], eq_i));
        if (pval[7] != freeze_base + pidx[7]) fail("EQ sample");
        if (eq_in_first != (eq_i == 0)) fail("eq_in_first");
        if (eq_in_last != (eq_i == 151)) fail("eq_in_last");
        eq_i++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unit stand-ins
  // --------------------------------------------------------------------------

  int fb_try = 0;
  int found_try = 2;

  always @(posedge clk) begin
    if (fb_in_valid && fb_in_last) begin
      fb_try++;
      fork
        begin
          repeat (6) @(posedge clk);
          fb_done  <= 1'b1;
          fb_found <= (fb_try == found_try);
          @(posedge clk);
          fb_done  <= 1'b0;
          fb_found <= 1'b0;
        end
      join_none
    end
  end

  always @(posedge clk) begin
    if (corr_in_valid && corr_search_last) begin
      fork
        begin
          repeat (5) @(posedge clk);
          peak_valid <= 1'b1;
          @(posedge clk);
          peak_valid <= 1'b0;
        end
      join_none
    end
  end

  int taps_load_cycle = 0;
  always @(posedge clk) begin
    if (eq_taps_load) begin
      taps_load_cycle = cycle;
      if (eq_taps !== peak_taps) fail("eq_taps");
    end
    if (eq_in_valid && eq_in_first && (cycle - taps_load_cycle < 6)) fail("equalizer sample before the set-up");
    if (eq_in_valid && eq_in_last) begin
      fork
        begin
          repeat (3) @(posedge clk);
          for (int k = 0; k < 78; k++) begin
            soft_we    <= 1'b1;
            soft_waddr <= 10'(77 - k);
            soft_wdata <= 8'((77 - k) * 7 + 3);
            @(posedge clk);
          end
          soft_we <= 1'b0;
          @(posedge clk);
          eq_done <= 1'b1;
          @(posedge clk);
          eq_done <= 1'b0;
        end
      join_none
    end
  end

  // --------------------------------------------------------------------------
  // Timebase stand-in
  // --------------------------------------------------------------------------

  int prescale = 72;
  int presc = 0;
  int frame_ticks = 0;
  int pos_hist [0:3];
  logic ring_run_d = 1'b0;

  function automatic int position();
    return 625 * tb_slot + tb_qbit;
  endfunction

  always @(posedge clk) begin
    pos_hist[0] <= position();
    for (int s = 1; s < 4; s++) pos_hist[s] <= pos_hist[s-1];
    tb_frame_tick <= 1'b0;
    if (presc >= prescale - 1) begin
      presc <= 0;
      if (tb_qbit == 10'd624) begin
        tb_qbit <= 10'd0;
        if (tb_slot == 3'd7) begin
          tb_frame_tick <= 1'b1;
        end
        tb_slot <= tb_slot + 3'd1;
      end else begin
        tb_qbit <= tb_qbit + 10'd1;
      end
    end else begin
      presc <= presc + 1;
    end
    if (tb_frame_tick) frame_ticks <= frame_ticks + 1;

    // freeze: ring_run falls in the cycle after Z
    ring_run_d <= ring_run;
    if (ring_run_d && !ring_run && !status[ST_ABORTED]) begin
      $display("OBS freeze count %0d qf %0d ticks %0d", wr_count, pos_hist[0], frame_ticks);
    end
    if (tb_adjust) begin
      $display("OBS adjust %0d now %0d ticks %0d", $signed(tb_adjust_qbits), pos_hist[1], frame_ticks);
      // the stand-in applies the correction at once
      begin : correction
        int q;
        q = (position() - $signed(tb_adjust_qbits) + 5000) % 5000;
        tb_slot <= 3'(q / 625);
        tb_qbit <= 10'(q % 625);
      end
    end
    if (tb_fn_load) begin
      $display("OBS fnload %0d frames %0d", tb_fn_value, tb_fn_frames);
    end
  end

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  int soft_n = 0;
  int beat_n = 0;
  int last_beat1_cycle = 0;

  always @(posedge clk) begin
    if (soft_valid && soft_ready) begin
      if (soft_data != 8'(soft_n * 7 + 3)) fail($sformatf("soft value %0d is %0d", soft_n, soft_data));
      if (soft_last != (soft_n == 77)) fail("soft_last");
      soft_n = (soft_n == 77) ? 0 : soft_n + 1;
    end
    if (handoff_valid && handoff_ready) begin
      $display("OBS beat %0d last %0d data %016h", beat_n, handoff_last, handoff_data);
      if (handoff_last != (beat_n % 2 == 1)) fail("handoff_last");
      beat_n++;
    end
  end

  // latency: last search read to beat 1 of the timing record
  int latency_armed = 0;
  always @(posedge clk) begin
    if (corr_in_valid && corr_search_last) latency_armed = 1;
    if (latency_armed && handoff_valid && handoff_last) begin
      $display("OBS latency %0d", cycle - search_last_cycle);
      if (handoff_ready && (cycle - search_last_cycle > 16)) fail("handoff latency over 16");
      latency_armed = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Register-side tasks
  // --------------------------------------------------------------------------

  task automatic command(input logic [3:0] code);
    @(negedge clk);
    cmd_code   = code;
    cmd_toggle = !cmd_toggle;
  endtask

  task automatic table_access(input logic write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    @(negedge clk);
    nbr_req_write  = write;
    nbr_req_addr   = addr;
    nbr_req_wdata  = data;
    nbr_req_toggle = !nbr_req_toggle;
    while (nbr_ack_toggle != nbr_req_toggle) @(negedge clk);
    rdata = nbr_ack_rdata;
  endtask

  task automatic wait_event(input int bit_index, input int limit);
    logic seen;
    int   start;
    seen  = evt_toggle[bit_index];
    start = cycle;
    while ((evt_toggle[bit_index] == seen) && (cycle - start < limit)) @(posedge clk);
    if (evt_toggle[bit_index] == seen) fail($sformatf("event %0d missing", bit_index));
  endtask

  task automatic dump_cell(input logic [3:0] c);
    logic [31:0] word;
    for (int w = 0; w < 10; w++) begin
      table_access(1'b0, {c, 4'(w)}, 32'd0, word);
      $display("OBS table %0d %0d %08h", c, w, word);
    end
  endtask

  // FN return once the last soft value is taken
  int fn_mode = 1;
  always @(posedge clk) begin
    if (soft_valid && soft_ready && soft_last && (fn_mode == 1)) begin
      fork
        begin
          repeat (3) @(posedge clk);
          @(negedge clk);
          fn_data  = FN_VALUE;
          fn_valid = 1'b1;
          @(negedge clk);
          fn_valid = 1'b0;
        end
      join_none
    end
  end

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  logic [31:0] rdata;
  int          holds = 0;
  logic        r5_armed = 1'b0;

  // R5: an AXI write of the word that the sequencer reads in the same cycle
  always @(negedge clk) begin
    if (r5_armed && dut.u_arb.rd_req && (dut.u_arb.rd_addr == 8'h53)) begin
      nbr_req_write  = 1'b1;
      nbr_req_addr   = 8'h53;
      nbr_req_wdata  = 32'h002A_AAAA;
      nbr_req_toggle = !nbr_req_toggle;
      r5_armed       = 1'b0;
      #1;
      if (dut.u_arb.rd_gnt) fail("R5: read granted against a write of the same word");
      holds++;
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // ACQUIRE, FB on the second frame, a rejected command, an early FN
    command(CMD_ACQUIRE);
    wait (fb_try == 1);
    command(CMD_HANDOFF);
    wait (dut.state_q == 5'd8);
    @(negedge clk);
    fn_data  = 19'h1;
    fn_valid = 1'b1;
    @(negedge clk);
    fn_valid = 1'b0;
    wait (dut.state_q == 5'd19);
    handoff_ready = 1'b0;
    repeat (40) @(posedge clk);
    @(negedge clk);
    handoff_ready = 1'b1;
    wait_event(EVT_DONE, 100000);
    $display("OBS status %07h", status[27:0]);
    if (!status[ST_REJECTED]) fail("REJECTED not set");
    if (!status[ST_FN_EARLY]) fail("FN_EARLY not set");
    if (status[ST_LAST_CMD +: 4] != CMD_ACQUIRE) fail("LAST_CMD");
    if (status[ST_TRIES +: 8] != 8'd2) fail("TRIES");
    dump_cell(4'd2);

    // a frame number after the step is extra
    @(negedge clk);
    fn_valid = 1'b1;
    @(negedge clk);
    fn_valid = 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (!status[ST_FN_EXTRA]) fail("FN_EXTRA not set");

    // NB_ESTIMATE with a TSC on the stored frequency
    tsc = 3'd5;
    command(CMD_NB_ESTIMATE);
    wait (corr_in_valid);
    if (!corr_tsc_mode || (corr_tsc != 3'd5)) fail("TSC mode");
    if (nco_freq != FB_FREQ) fail("NB_ESTIMATE frequency");
    wait_event(EVT_DONE, 100000);

    // HANDOFF of cell 5 with a table write on the word being read
    for (int w = 0; w < 10; w++) begin
      table_access(1'b1, {4'd5, 4'(w)}, 32'h0011_0000 + w, rdata);
    end
    cell_sel = 4'd5;
    r5_armed = 1'b1;
    command(CMD_HANDOFF);
    wait_event(EVT_DONE, 1000);
    if (holds != 1) fail("R5 collision not produced");
    dump_cell(4'd5);

    // SB_ONLY on cell 2, frame number never returned, fast timebase
    cell_sel   = 4'd2;
    fn_mode    = 0;
    fn_timeout = 8'd1;
    prescale   = 1;
    command(CMD_SB_ONLY);
    wait (corr_in_valid);
    if (nco_freq != FB_FREQ) fail("SB_ONLY frequency");
    wait_event(EVT_ERROR, 200000);
    if (!status[ST_FN_TIMEOUT]) fail("FN_TIMEOUT not set");
    dump_cell(4'd2);

    // ABORT while waiting for the FB
    prescale  = 72;
    found_try = 99;
    fb_try    = 0;
    command(CMD_ACQUIRE);
    repeat (3000) @(posedge clk);
    command(CMD_ABORT);
    wait_event(EVT_ERROR, 100);
    if (!status[ST_ABORTED] || status[ST_BUSY]) fail("ABORT");

    repeat (20) @(posedge clk);
    $display("OBS errors %0d", errors);
    if (errors == 0) $display("TB PASS");
    else $display("TB FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("TB FAIL");
    $finish;
  end

endmodule
