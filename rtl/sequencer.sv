// ============================================================================
// sequencer.sv : acquisition steps, neighbor table and records
// ============================================================================

module sequencer
  import serang_pkg::*;
#(
  parameter int LAGS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // register interface
  input  logic [REG_CFG_W-1:0] cfg,
  input  logic                 cmd_toggle,
  input  logic [3:0]           cmd_code,
  input  logic                 nbr_req_toggle,
  input  logic                 nbr_req_write,
  input  logic [7:0]           nbr_req_addr,
  input  logic [31:0]          nbr_req_wdata,
  output logic                 nbr_ack_toggle,
  output logic [31:0]          nbr_ack_rdata,
  output logic [REG_STS_W-1:0] status,
  output logic [2:0]           evt_toggle,
  input  logic                 wake,

  // capture
  output logic                 ring_run,
  output logic                 ring_start,
  input  logic [11:0]          ring_wr_addr,
  input  logic [23:0]          ring_count,
  input  logic                 ring_broken,
  output logic                 rd_en,
  output logic [11:0]          rd_addr,
  output logic [11:0]          rd_index,

  // derotator
  output logic [23:0]          nco_freq,
  input  logic                 rot_valid,

  // FB detector
  output logic                 fb_in_valid,
  output logic                 fb_in_first,
  output logic                 fb_in_next,
  output logic                 fb_in_last,
  output logic [7:0]           fb_threshold,
  input  logic                 fb_done,
  input  logic                 fb_found,
  input  logic [11:0]          fb_pos,
  input  logic                 fb_prior,
  input  logic [23:0]          fb_freq,
  input  logic [15:0]          fb_metric,

  // correlator bank
  output logic                 corr_tsc_mode,
  output logic [2:0]           corr_tsc,
  output logic                 corr_in_valid,
  output logic                 corr_search_first,
  output logic                 corr_search_last,
  output logic                 corr_pass_first,
  output logic                 corr_pass_last,
  input  logic                 peak_valid,
  input  logic [11:0]          peak_pos,
  input  logic [5:0]           peak_frac,
  input  logic [109:0]         peak_taps,
  input  logic [31:0]          peak_metric,

  // trellis
  output logic                 eq_taps_load,
  output logic [109:0]         eq_taps,
  output logic                 eq_in_valid,
  output logic                 eq_in_first,
  output logic                 eq_in_last,
  input  logic                 eq_done,
  input  logic [3:0]           eq_state,
  input  logic [11:0]          eq_metric,

  // soft-bit port
  output logic                 soft_start,
  output logic [9:0]           soft_count,
  input  logic                 soft_done,

  // handoff port
  output logic                 rec_valid,
  output logic [127:0]         rec_data,
  input  logic                 rec_ready,

  // frame-number port
  input  logic                 fn_valid,
  input  logic [18:0]          fn_data,

  // timebase
  output logic                 tb_fn_load,
  output logic [18:0]          tb_fn_value,
  output logic [7:0]           tb_fn_frames,
  output logic                 tb_adjust,
  output logic [11:0]          tb_adjust_qbits,
  input  logic [9:0]           tb_qbit,
  input  logic [2:0]           tb_slot,
  input  logic [10:0]          tb_t1,
  input  logic [4:0]           tb_t2,
  input  logic [5:0]           tb_t3,
  input  logic                 tb_frame_tick
);

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------

  // Numbered in step order: FN_EARLY relies on every state before FN_WAIT being lower.
  localparam logic [4:0] S_IDLE       = 5'd0;
  localparam logic [4:0] S_TABLE      = 5'd1;
  localparam logic [4:0] S_RING_START = 5'd2;
  localparam logic [4:0] S_RING_WAIT  = 5'd3;
  localparam logic [4:0] S_FB_READ    = 5'd4;
  localparam logic [4:0] S_FB_WAIT    = 5'd5;
  localparam logic [4:0] S_FB_TARGET  = 5'd6;
  localparam logic [4:0] S_SB_WAIT    = 5'd7;
  localparam logic [4:0] S_SEARCH     = 5'd8;
  localparam logic [4:0] S_PEAK       = 5'd9;
  localparam logic [4:0] S_EQ_LOAD    = 5'd10;
  localparam logic [4:0] S_EQ_READ    = 5'd11;
  localparam logic [4:0] S_EQ_WAIT    = 5'd12;
  localparam logic [4:0] S_SOFT_START = 5'd13;
  localparam logic [4:0] S_SOFT_WAIT  = 5'd14;
  localparam logic [4:0] S_FN_WAIT    = 5'd15;
  localparam logic [4:0] S_FN_CALC    = 5'd16;
  localparam logic [4:0] S_FN_APPLY   = 5'd17;
  localparam logic [4:0] S_RECORD_T   = 5'd18;
  localparam logic [4:0] S_RECORD_S   = 5'd19;
  localparam logic [4:0] S_WRITE      = 5'd20;
  localparam logic [4:0] S_DRAIN      = 5'd21;
  localparam logic [4:0] S_FINISH     = 5'd22;

  localparam logic [1:0] MODE_FB     = 2'd0;
  localparam logic [1:0] MODE_SEARCH = 2'd1;
  localparam logic [1:0] MODE_EQ     = 2'd2;

  localparam logic [23:0] FRAME       = 24'd2500;
  localparam logic [23:0] WINDOW_OFS  = 24'd1400;
  localparam logic [11:0] POS_MIN     = 12'd84;
  localparam logic [11:0] POS_MAX     = 12'd2281;
  localparam logic [12:0] SB_END      = 13'd2583;
  localparam logic [13:0] QBITS       = 14'd5000;
  localparam logic [12:0] QBIT_LAST   = 13'd4999;
  localparam logic [12:0] PULSE_MAX   = 13'd2047;
  localparam logic [12:0] SPLIT_HIGH  = 13'd2953;
  localparam logic [5:0]  RING_SETTLE = 6'd6;
  localparam logic [5:0]  GOAL_SETTLE = 6'd4;
  localparam logic [5:0]  LOAD_DELAY  = 6'd3;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic        ready_q;
  logic        cmd_seen_q;
  logic [4:0]  state_q;
  logic [3:0]  mode_q;
  logic [3:0]  cell_q;
  logic [2:0]  tsc_q;
  logic [5:0]  wait_q;
  logic        err_q;
  logic        tsc_mode_q;
  logic [1:0]  apply_q;

  logic        rejected_q;
  logic        aborted_q;
  logic        fb_fail_q;
  logic        overrun_q;
  logic        eq_range_q;
  logic        fn_early_q;
  logic        fn_extra_q;
  logic        fn_timeout_q;
  logic        broken_q;
  logic        result_q;
  logic [3:0]  last_cmd_q;
  logic [7:0]  tries_q;
  logic [2:0]  evt_q;

  logic        ring_run_q;
  logic        ring_start_q;
  logic [23:0] base_q;
  logic        fb_next_q;
  logic [23:0] target_q;
  logic [3:0]  frames_left_q;
  logic [23:0] goal_q;
  logic        passed_q;
  logic [23:0] diff_q;
  logic [11:0] count_q;
  logic        fb_active_q;
  logic        over_q;

  logic        sched_start_q;
  logic [1:0]  sched_mode_q;
  logic [11:0] sched_first_q;
  logic        sched_stop;
  logic        sched_busy;
  logic        sched_drained;
  logic [11:0] sched_count;

  logic        pending_q;
  logic        taps_load_q;
  logic        soft_start_q;

  logic [3:0]  rd_word_q;
  logic [3:0]  ret_word_q;
  logic [3:0]  last_word_q;
  logic [3:0]  wr_word_q;

  logic [7:0]  ticks_q;
  logic [7:0]  timeout_q;
  logic [12:0] slot_qbits;
  logic [12:0] now_slot_qbits;
  logic [12:0] qf_q;
  logic [12:0] now_q;
  logic [12:0] x_q;
  logic [13:0] d0_q;
  logic        neg_q;
  logic [12:0] qsb_q;
  logic [12:0] qsb_prev_q;
  logic [11:0] first_pulse_q;
  logic [12:0] remain_q;
  logic        guard_ok;
  logic [9:0]  frames_sum;
  logic [7:0]  frames_value;
  logic        fn_load_q;
  logic [7:0]  fn_frames_q;
  logic        adjust_q;
  logic [11:0] adjust_qbits_q;

  // result registers
  logic [11:0]  oldest_q;
  logic [12:0]  qf_bank_q;
  logic [23:0]  freq_q;
  logic [11:0]  fb_pos_q;
  logic [15:0]  fb_metric_q;
  logic [23:0]  freeze_q;
  logic [11:0]  sb_pos_q;
  logic [5:0]   sb_frac_q;
  logic [31:0]  sb_metric_q;
  logic [109:0] taps_q;
  logic [3:0]   eq_state_q;
  logic [11:0]  eq_metric_q;
  logic [7:0]   flags_q;
  logic [7:0]   frames_q;
  logic [18:0]  fn_q;
  logic [12:0]  sb_qbit_q;
  logic [23:0]  nco_q;

  // configuration fields
  logic       wake_en;
  logic [2:0] cfg_tsc;
  logic [3:0] cfg_cell;
  logic [7:0] fb_tries;
  logic [3:0] sb_frames;
  logic [7:0] fn_timeout;

  // command decode
  logic       cmd_new;
  logic       busy;
  logic       acquire_like;
  logic       start_cmd;
  logic [3:0] start_code;
  logic       abort_now;
  logic       reject_now;

  // neighbor table
  logic        tbl_rd_req;
  logic        tbl_rd_gnt;
  logic        tbl_rd_valid;
  logic [31:0] tbl_rd_data;
  logic        tbl_wr_req;
  logic        tbl_wr_gnt;
  logic [31:0] tbl_wr_data;
  logic        tbl_taken;
  logic [9:0]  tbl_load;
  logic        nbr_en0;
  logic        nbr_we0;
  logic [7:0]  nbr_addr0;
  logic [31:0] nbr_wdata0;
  logic [31:0] nbr_rdata0;
  logic        nbr_en1;
  logic [7:0]  nbr_addr1;
  logic [31:0] nbr_rdata1;

  // events of the cycle
  logic       count_reached;
  logic       ring_restart;
  logic       fb_start;
  logic       freeze;
  logic       fb_result;
  logic       fb_hit;
  logic       peak_take;
  logic       offer_timing;
  logic       offer_state;
  logic       rec_accept;
  logic       eq_take;
  logic       fn_window;
  logic       fn_take;
  logic       fn_loaded;
  logic       fn_start;
  logic       timeout_hit;
  logic [8:0] tries_limit;
  logic       tries_out;
  logic       pos_bad;
  logic [7:0] flags_value;
  logic [3:0] step;

  // --------------------------------------------------------------------------
  // Configuration and commands
  // --------------------------------------------------------------------------

  assign wake_en    = cfg[CFG_WAKE_EN];
  assign cfg_tsc    = cfg[CFG_TSC +: 3];
  assign cfg_cell   = cfg[CFG_CELL +: 4];
  assign fb_tries   = cfg[CFG_FB_TRIES +: 8];
  assign sb_frames  = cfg[CFG_SB_FRAMES +: 4];
  assign fn_timeout = cfg[CFG_FN_TIMEOUT +: 8];

  assign fb_threshold = cfg[CFG_FB_THRESH +: 8];
  assign fb_in_next   = fb_next_q;

  assign busy         = (state_q != S_IDLE);
  assign acquire_like = (mode_q == CMD_ACQUIRE) || (mode_q == CMD_SB_ONLY);
  assign cmd_new      = ready_q && (cmd_toggle != cmd_seen_q);

  always_comb begin
    start_cmd  = 1'b0;
    start_code = CMD_ACQUIRE;
    abort_now  = 1'b0;
    reject_now = 1'b0;
    if (cmd_new) begin
      if (cmd_code == CMD_ABORT) begin
        abort_now = busy;
      end else if (cmd_code != CMD_NOP) begin
        if (busy || (cmd_code > CMD_ABORT)) begin
          reject_now = 1'b1;
        end else begin
          start_cmd  = 1'b1;
          start_code = cmd_code;
        end
      end
    end
    if (ready_q && wake && wake_en) begin
      if (busy || cmd_new) begin
        reject_now = 1'b1;
      end else begin
        start_cmd  = 1'b1;
        start_code = CMD_ACQUIRE;
      end
    end
  end

  // The copies load in the first cycle after reset without acting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      cmd_seen_q <= 1'b0;
    end else begin
      ready_q    <= 1'b1;
      cmd_seen_q <= cmd_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Ring position
  // --------------------------------------------------------------------------

  // The goal is summed a cycle after base or target change, so each change sets wait_q.
  // The count is compared for equality in its own cycle, so that the FB read
  // reaches the oldest sample before the next write even with a sample every
  // sample_clk cycle; passed_q only guards against a goal that was missed.
  // Positions are as wide as the ring count, since the SB goal lies up to
  // 2,500 x 15 + 4,095 + 1,400 samples after the frame start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      goal_q      <= '0;
      passed_q    <= 1'b0;
      diff_q      <= '0;
      count_q     <= '0;
      fb_active_q <= 1'b0;
      over_q      <= 1'b0;
    end else begin
      goal_q      <= base_q + target_q;
      passed_q    <= !diff_q[23] && (diff_q != 24'd0);
      diff_q      <= ring_count - goal_q;
      count_q     <= sched_count;
      fb_active_q <= (state_q == S_FB_READ) && sched_busy;
      over_q      <= fb_active_q && (diff_q[23] == 1'b0) && (diff_q >= {12'd0, count_q}) && (diff_q != 24'd0);
    end
  end

  assign count_reached = (wait_q == 6'd0) && ((ring_count == goal_q) || passed_q);
  assign ring_restart  = ring_broken && (wait_q == 6'd0) && ((state_q == S_RING_WAIT) || (state_q == S_FB_READ) || (state_q == S_FB_WAIT) || (state_q == S_FB_TARGET) || (state_q == S_SB_WAIT));
  assign fb_start      = (state_q == S_RING_WAIT) && !ring_restart && count_reached && (mode_q == CMD_ACQUIRE);
  assign freeze        = !ring_restart && count_reached && (((state_q == S_RING_WAIT) && (mode_q != CMD_ACQUIRE)) || (state_q == S_SB_WAIT));
  assign sched_stop    = abort_now || ((state_q == S_FB_READ) && (ring_restart || over_q));

  // --------------------------------------------------------------------------
  // Events of the cycle
  // --------------------------------------------------------------------------

  assign fb_result    = (state_q == S_FB_WAIT) && fb_done && !ring_restart;
  assign fb_hit       = fb_result && fb_found;
  assign peak_take    = (state_q == S_PEAK) && peak_valid;
  assign offer_timing = pending_q || (state_q == S_RECORD_T);
  assign offer_state  = (state_q == S_RECORD_S) && !pending_q;
  assign rec_valid    = peak_take || offer_timing || offer_state;
  assign rec_accept   = rec_valid && rec_ready;
  assign eq_take      = (state_q == S_EQ_WAIT) && eq_done;
  assign pos_bad      = (sb_pos_q < POS_MIN) || (sb_pos_q > POS_MAX);

  assign fn_window   = acquire_like && ((state_q == S_FN_WAIT) || ((state_q == S_SOFT_WAIT) && (wait_q == 6'd0) && soft_done));
  assign fn_take     = fn_valid && fn_window;
  // The limits are read live, so a count at or past a lowered limit ends the step.
  assign timeout_hit = (state_q == S_FN_WAIT) && !fn_take && (fn_timeout != 8'd0) && (timeout_q >= fn_timeout);
  assign tries_limit = (fb_tries == 8'd0) ? 9'd256 : {1'b0, fb_tries};
  assign tries_out   = ({1'b0, tries_q} + 9'd1) >= tries_limit;
  assign fn_start    = (state_q == S_FN_APPLY) && (apply_q == 2'd0) && guard_ok;
  assign fn_loaded   = fn_start;

  assign tbl_rd_req = (state_q == S_TABLE) && (rd_word_q <= last_word_q);
  assign tbl_wr_req = (state_q == S_WRITE);
  assign tbl_taken  = (state_q == S_TABLE) && tbl_rd_valid;

  // No boundary of either position is near, so the tick count matches now_q.
  assign guard_ok     = (now_q != QBIT_LAST) && (now_q != 13'd0) && (now_q != qsb_prev_q);
  assign frames_sum   = {2'd0, ticks_q} + {9'd0, neg_q} - {9'd0, (now_q < qsb_q)};
  assign frames_value = frames_sum[9] ? 8'd0 : (frames_sum[8] ? 8'hff : frames_sum[7:0]);
  assign flags_value  = {3'd0, (mode_q == CMD_SB_ONLY), fn_early_q, !fn_loaded, fn_loaded, fn_loaded};

  // --------------------------------------------------------------------------
  // Step machine
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= S_IDLE;
      mode_q        <= CMD_NOP;
      cell_q        <= '0;
      tsc_q         <= '0;
      tsc_mode_q    <= 1'b0;
      wait_q        <= '0;
      err_q         <= 1'b0;
      apply_q       <= 2'd0;
      ring_run_q    <= 1'b0;
      ring_start_q  <= 1'b0;
      base_q        <= '0;
      fb_next_q     <= 1'b0;
      target_q      <= '0;
      frames_left_q <= '0;
      sched_start_q <= 1'b0;
      sched_mode_q  <= MODE_FB;
      sched_first_q <= '0;
      pending_q     <= 1'b0;
      taps_load_q   <= 1'b0;
      soft_start_q  <= 1'b0;
      rd_word_q     <= '0;
      ret_word_q    <= '0;
      last_word_q   <= '0;
      wr_word_q     <= '0;
      timeout_q     <= '0;
      fn_load_q     <= 1'b0;
      fn_frames_q   <= '0;
      adjust_q      <= 1'b0;
      adjust_qbits_q <= '0;
      evt_q         <= '0;
    end else begin
      ring_start_q  <= 1'b0;
      sched_start_q <= 1'b0;
      taps_load_q   <= 1'b0;
      soft_start_q  <= 1'b0;
      fn_load_q     <= 1'b0;
      adjust_q      <= 1'b0;

      if (wait_q != 6'd0) begin
        wait_q <= wait_q - 6'd1;
      end

      // record pending in the handoff port
      if (peak_take && !rec_ready) begin
        pending_q <= 1'b1;
      end else if (pending_q && rec_ready) begin
        pending_q <= 1'b0;
      end

      if (rec_accept && !offer_state) begin
        evt_q[EVT_TIMING] <= !evt_q[EVT_TIMING];
      end

      if ((state_q == S_FN_WAIT) && tb_frame_tick) begin
        timeout_q <= timeout_q + 8'd1;
      end

      if (start_cmd) begin
        mode_q      <= start_code;
        cell_q      <= cfg_cell;
        tsc_q       <= cfg_tsc;
        tsc_mode_q  <= (start_code == CMD_NB_ESTIMATE);
        err_q       <= 1'b0;
        pending_q   <= 1'b0;
        rd_word_q   <= '0;
        ret_word_q  <= '0;
        if (start_code == CMD_ACQUIRE) begin
          state_q <= S_RING_START;
        end else begin
          state_q <= S_TABLE;
        end
        case (start_code)
          CMD_SB_ONLY: last_word_q <= 4'd1;
          CMD_HANDOFF: last_word_q <= 4'd9;
          default:     last_word_q <= 4'd0;
        endcase
      end else if (abort_now) begin
        state_q    <= S_FINISH;
        err_q      <= 1'b1;
        ring_run_q <= 1'b0;
        pending_q  <= 1'b0;
      end else if (ring_restart) begin
        state_q <= S_RING_START;
      end else begin
        case (state_q)
          S_TABLE: begin
            if (tbl_rd_gnt) begin
              rd_word_q <= rd_word_q + 4'd1;
            end
            if (tbl_rd_valid) begin
              ret_word_q <= ret_word_q + 4'd1;
              if (ret_word_q == last_word_q) begin
                if (mode_q == CMD_HANDOFF) begin
                  state_q <= S_RECORD_T;
                end else begin
                  state_q <= S_RING_START;
                end
              end
            end
          end

          S_RING_START: begin
            ring_start_q <= 1'b1;
            ring_run_q   <= 1'b1;
            base_q       <= '0;
            target_q     <= FRAME;
            wait_q       <= RING_SETTLE;
            state_q      <= S_RING_WAIT;
          end

          S_RING_WAIT: begin
            if (fb_start) begin
              fb_next_q     <= base_q != '0;
              sched_start_q <= 1'b1;
              sched_mode_q  <= MODE_FB;
              sched_first_q <= '0;
              state_q       <= S_FB_READ;
            end
          end

          S_FB_READ: begin
            if (over_q) begin
              err_q   <= 1'b1;
              state_q <= S_FINISH;
            end else if (sched_drained) begin
              state_q <= S_FB_WAIT;
            end
          end

          S_FB_WAIT: begin
            if (fb_hit) begin
              target_q      <= {12'd0, fb_pos} + (fb_prior ? WINDOW_OFS - FRAME : WINDOW_OFS);
              frames_left_q <= (sb_frames == 4'd0) ? 4'd1 : sb_frames;
              state_q       <= S_FB_TARGET;
            end else if (fb_result) begin
              if (tries_out) begin
                err_q   <= 1'b1;
                state_q <= S_FINISH;
              end else begin
                base_q   <= base_q + FRAME;
                target_q <= FRAME;
                wait_q   <= GOAL_SETTLE;
                state_q  <= S_RING_WAIT;
              end
            end
          end

          S_FB_TARGET: begin
            if (frames_left_q != 4'd0) begin
              target_q      <= target_q + FRAME;
              frames_left_q <= frames_left_q - 4'd1;
            end else begin
              wait_q  <= GOAL_SETTLE;
              state_q <= S_SB_WAIT;
            end
          end

          S_SEARCH: begin
            if (sched_drained) begin
              state_q <= S_PEAK;
            end
          end

          S_PEAK: begin
            if (peak_take) begin
              if (mode_q == CMD_NB_ESTIMATE) begin
                state_q <= S_DRAIN;
              end else begin
                taps_load_q <= 1'b1;
                state_q     <= S_EQ_LOAD;
              end
            end
          end

          S_EQ_LOAD: begin
            if (pos_bad) begin
              err_q   <= 1'b1;
              state_q <= S_DRAIN;
            end else begin
              sched_start_q <= 1'b1;
              sched_mode_q  <= MODE_EQ;
              sched_first_q <= sb_pos_q - POS_MIN;
              state_q       <= S_EQ_READ;
            end
          end

          S_EQ_READ: begin
            if (sched_drained) begin
              state_q <= S_EQ_WAIT;
            end
          end

          S_EQ_WAIT: begin
            if (eq_take) begin
              state_q <= S_SOFT_START;
            end
          end

          S_SOFT_START: begin
            if (soft_done) begin
              soft_start_q <= 1'b1;
              wait_q       <= 6'd1;
              state_q      <= S_SOFT_WAIT;
            end
          end

          S_SOFT_WAIT: begin
            if (fn_take) begin
              state_q <= S_FN_CALC;
            end else if ((wait_q == 6'd0) && soft_done) begin
              timeout_q <= '0;
              state_q   <= S_FN_WAIT;
            end
          end

          S_FN_WAIT: begin
            if (fn_take) begin
              state_q <= S_FN_CALC;
            end else if (timeout_hit) begin
              err_q   <= 1'b1;
              state_q <= S_RECORD_S;
            end
          end

          S_FN_CALC: begin
            apply_q <= 2'd0;
            state_q <= S_FN_APPLY;
          end

          // Corrections first, then the load, which sets the frame counters
          // over any boundary that the corrections passed.
          S_FN_APPLY: begin
            case (apply_q)
              2'd0: begin
                if (fn_start) begin
                  fn_frames_q    <= frames_value;
                  adjust_q       <= 1'b1;
                  adjust_qbits_q <= first_pulse_q;
                  apply_q        <= 2'd1;
                  wait_q         <= 6'd1;
                end
              end
              2'd1: begin
                if (wait_q == 6'd0) begin
                  if (remain_q != 13'd0) begin
                    adjust_q       <= 1'b1;
                    adjust_qbits_q <= remain_q[11:0];
                  end
                  apply_q <= 2'd2;
                  wait_q  <= LOAD_DELAY;
                end
              end
              default: begin
                if (wait_q == 6'd0) begin
                  fn_load_q <= 1'b1;
                  state_q   <= S_RECORD_S;
                end
              end
            endcase
          end

          S_RECORD_T: begin
            if (rec_ready) begin
              state_q <= S_RECORD_S;
            end
          end

          S_RECORD_S: begin
            if (offer_state && rec_ready) begin
              wr_word_q <= '0;
              if (acquire_like) begin
                state_q <= S_WRITE;
              end else begin
                state_q <= S_DRAIN;
              end
            end
          end

          S_WRITE: begin
            if (tbl_wr_gnt) begin
              wr_word_q <= wr_word_q + 4'd1;
              if (wr_word_q == 4'd9) begin
                state_q <= S_DRAIN;
              end
            end
          end

          S_DRAIN: begin
            if (!pending_q && rec_ready) begin
              state_q <= S_FINISH;
            end
          end

          S_FINISH: begin
            if (err_q) begin
              evt_q[EVT_ERROR] <= !evt_q[EVT_ERROR];
            end else begin
              evt_q[EVT_DONE] <= !evt_q[EVT_DONE];
            end
            state_q <= S_IDLE;
          end

          default: begin
          end
        endcase

        if (freeze) begin
          ring_run_q    <= 1'b0;
          sched_start_q <= 1'b1;
          sched_mode_q  <= MODE_SEARCH;
          sched_first_q <= '0;
          state_q       <= S_SEARCH;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejected_q   <= 1'b0;
      aborted_q    <= 1'b0;
      fb_fail_q    <= 1'b0;
      overrun_q    <= 1'b0;
      eq_range_q   <= 1'b0;
      fn_early_q   <= 1'b0;
      fn_extra_q   <= 1'b0;
      fn_timeout_q <= 1'b0;
      broken_q     <= 1'b0;
      result_q     <= 1'b0;
      last_cmd_q   <= '0;
      tries_q      <= '0;
    end else begin
      if (start_cmd) begin
        aborted_q    <= 1'b0;
        fb_fail_q    <= 1'b0;
        overrun_q    <= 1'b0;
        eq_range_q   <= 1'b0;
        fn_early_q   <= 1'b0;
        fn_extra_q   <= 1'b0;
        fn_timeout_q <= 1'b0;
        broken_q     <= 1'b0;
        result_q     <= 1'b0;
        last_cmd_q   <= start_code;
        tries_q      <= '0;
      end else begin
        if (abort_now) begin
          aborted_q <= 1'b1;
        end
        if (fb_result) begin
          tries_q <= tries_q + 8'd1;
        end
        if (fb_result && !fb_found && tries_out) begin
          fb_fail_q <= 1'b1;
        end
        if ((state_q == S_FB_READ) && over_q && !abort_now && !ring_restart) begin
          overrun_q <= 1'b1;
        end
        if ((state_q == S_EQ_LOAD) && pos_bad && !abort_now) begin
          eq_range_q <= 1'b1;
        end
        if (timeout_hit && !abort_now) begin
          fn_timeout_q <= 1'b1;
        end
        if (ring_restart) begin
          broken_q <= 1'b1;
        end
        if ((state_q == S_FINISH) && !err_q && !abort_now) begin
          result_q <= 1'b1;
        end
        if (fn_valid && !fn_take) begin
          if (busy && acquire_like && (state_q < S_FN_WAIT)) begin
            fn_early_q <= 1'b1;
          end else begin
            fn_extra_q <= 1'b1;
          end
        end
      end
      if (start_cmd && !reject_now) begin
        rejected_q <= 1'b0;
      end else if (reject_now) begin
        rejected_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame-number arithmetic
  // --------------------------------------------------------------------------

  function automatic logic [12:0] slot_start(input logic [2:0] slot);
    case (slot)
      3'd0:    slot_start = 13'd0;
      3'd1:    slot_start = 13'd625;
      3'd2:    slot_start = 13'd1250;
      3'd3:    slot_start = 13'd1875;
      3'd4:    slot_start = 13'd2500;
      3'd5:    slot_start = 13'd3125;
      3'd6:    slot_start = 13'd3750;
      default: slot_start = 13'd4375;
    endcase
  endfunction

  assign slot_qbits     = slot_start(qf_bank_q[12:10]);
  assign now_slot_qbits = slot_start(tb_slot);

  // Free-running: the inputs settle at the freeze and the peak, long before step FN.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qf_q          <= '0;
      now_q         <= '0;
      x_q           <= '0;
      d0_q          <= '0;
      neg_q         <= 1'b0;
      qsb_q         <= '0;
      qsb_prev_q    <= '0;
      first_pulse_q <= '0;
      remain_q      <= '0;
      ticks_q       <= '0;
    end else begin
      qf_q       <= slot_qbits + {3'd0, qf_bank_q[9:0]};
      now_q      <= now_slot_qbits + {3'd0, tb_qbit};
      x_q        <= {(SB_END[11:0] - sb_pos_q), 1'b0};
      d0_q       <= {1'b0, qf_q} - {1'b0, x_q};
      neg_q      <= d0_q[13];
      qsb_q      <= d0_q[13] ? 13'(d0_q + QBITS) : d0_q[12:0];
      qsb_prev_q <= (qsb_q == 13'd0) ? QBIT_LAST : qsb_q - 13'd1;
      if (qsb_q <= PULSE_MAX) begin
        first_pulse_q <= qsb_q[11:0];
        remain_q      <= '0;
      end else if (qsb_q >= SPLIT_HIGH) begin
        first_pulse_q <= 12'(qsb_q - QBITS[12:0]);
        remain_q      <= '0;
      end else begin
        first_pulse_q <= PULSE_MAX[11:0];
        remain_q      <= qsb_q - PULSE_MAX;
      end
      if (freeze) begin
        ticks_q <= '0;
      end else if (tb_frame_tick && (ticks_q != 8'hff)) begin
        ticks_q <= ticks_q + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result registers
  // --------------------------------------------------------------------------

  for (genvar w = 0; w < 10; w++) begin : g_tbl_load
    assign tbl_load[w] = tbl_taken && (ret_word_q == 4'(w));
  end

  load_bank #(.WIDTH (12)) u_oldest (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (fb_start || freeze),
    .d    (ring_wr_addr),
    .q    (oldest_q)
  );

  load_bank #(.WIDTH (13)) u_qf (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (freeze),
    .d    ({tb_slot, tb_qbit}),
    .q    (qf_bank_q)
  );

  load_bank #(.WIDTH (24)) u_freeze (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (freeze),
    .d    (ring_count),
    .q    (freeze_q)
  );

  load_bank #(.WIDTH (24)) u_nco (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (fb_start || freeze),
    .d    (freeze ? freq_q : 24'd0),
    .q    (nco_q)
  );

  load_bank #(.WIDTH (24)) u_freq (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (fb_hit || tbl_load[0]),
    .d    (fb_hit ? fb_freq : tbl_rd_data[23:0]),
    .q    (freq_q)
  );

  load_bank #(.WIDTH (12)) u_fb_pos (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (fb_hit || tbl_load[1]),
    .d    (fb_hit ? fb_pos : tbl_rd_data[29:18]),
    .q    (fb_pos_q)
  );

  load_bank #(.WIDTH (16)) u_fb_metric (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (fb_hit),
    .d    (fb_metric),
    .q    (fb_metric_q)
  );

  load_bank #(.WIDTH (18)) u_sb_pos (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (peak_take || tbl_load[1]),
    .d    (peak_take ? {peak_frac, peak_pos} : tbl_rd_data[17:0]),
    .q    ({sb_frac_q, sb_pos_q})
  );

  load_bank #(.WIDTH (32)) u_sb_metric (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (peak_take || tbl_load[7]),
    .d    (peak_take ? peak_metric : tbl_rd_data),
    .q    (sb_metric_q)
  );

  for (genvar k = 0; k < 5; k++) begin : g_tap
    load_bank #(.WIDTH (22)) u_tap (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .load (peak_take || tbl_load[k+2]),
      .d    (peak_take ? peak_taps[22*k +: 22] : tbl_rd_data[21:0]),
      .q    (taps_q[22*k +: 22])
    );
  end

  load_bank #(.WIDTH (16)) u_eq (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (eq_take || tbl_load[8]),
    .d    (eq_take ? {eq_metric, eq_state} : tbl_rd_data[15:0]),
    .q    ({eq_metric_q, eq_state_q})
  );

  load_bank #(.WIDTH (16)) u_flags (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (fn_loaded || timeout_hit || tbl_load[8]),
    .d    (tbl_load[8] ? tbl_rd_data[31:16] : {(fn_loaded ? frames_value : 8'd0), flags_value}),
    .q    ({frames_q, flags_q})
  );

  load_bank #(.WIDTH (19)) u_fn (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load (fn_take || timeout_hit || tbl_load[9]),
    .d    (fn_take ? fn_data : (tbl_load[9] ? tbl_rd_data[18:0] : 19'd0)),
    .q    (fn_q)
  );

  load_bank #(.WIDTH (13)) u_sb_qbit (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .load ((state_q == S_FN_CALC) || timeout_hit || tbl_load[9]),
    .d    ((state_q == S_FN_CALC) ? qsb_q : (tbl_load[9] ? tbl_rd_data[31:19] : 13'd0)),
    .q    (sb_qbit_q)
  );

  // --------------------------------------------------------------------------
  // Read scheduler
  // --------------------------------------------------------------------------

  read_scheduler #(
    .LAGS (LAGS)
  ) u_sched (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (sched_start_q),
    .mode         (sched_mode_q),
    .tsc_mode     (tsc_mode_q),
    .base         (oldest_q),
    .first        (sched_first_q),
    .stop         (sched_stop),
    .busy         (sched_busy),
    .drained      (sched_drained),
    .count        (sched_count),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_index     (rd_index),
    .fb_valid     (fb_in_valid),
    .fb_first     (fb_in_first),
    .fb_last      (fb_in_last),
    .corr_valid   (corr_in_valid),
    .search_first (corr_search_first),
    .search_last  (corr_search_last),
    .pass_first   (corr_pass_first),
    .pass_last    (corr_pass_last),
    .eq_valid     (eq_in_valid),
    .eq_first     (eq_in_first),
    .eq_last      (eq_in_last)
  );

  // --------------------------------------------------------------------------
  // Neighbor table
  // --------------------------------------------------------------------------

  nbr_arbiter u_arb (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ready      (ready_q),
    .absorb     (!ready_q),
    .req_toggle (nbr_req_toggle),
    .req_write  (nbr_req_write),
    .req_addr   (nbr_req_addr),
    .req_wdata  (nbr_req_wdata),
    .ack_toggle (nbr_ack_toggle),
    .ack_rdata  (nbr_ack_rdata),
    .wr_req     (tbl_wr_req),
    .wr_addr    ({cell_q, wr_word_q}),
    .wr_data    (tbl_wr_data),
    .wr_gnt     (tbl_wr_gnt),
    .rd_req     (tbl_rd_req),
    .rd_addr    ({cell_q, rd_word_q}),
    .rd_gnt     (tbl_rd_gnt),
    .rd_valid   (tbl_rd_valid),
    .rd_data    (tbl_rd_data),
    .en0        (nbr_en0),
    .we0        (nbr_we0),
    .addr0      (nbr_addr0),
    .wdata0     (nbr_wdata0),
    .rdata0     (nbr_rdata0),
    .en1        (nbr_en1),
    .addr1      (nbr_addr1),
    .rdata1     (nbr_rdata1)
  );

  sram_256x32 u_nbr (
    .clk    (clk),
    .en0    (nbr_en0),
    .we0    (nbr_we0),
    .wmask0 (4'b1111),
    .addr0  (nbr_addr0),
    .wdata0 (nbr_wdata0),
    .rdata0 (nbr_rdata0),
    .en1    (nbr_en1),
    .addr1  (nbr_addr1),
    .rdata1 (nbr_rdata1)
  );

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  record_builder u_records (
    .peak_pos   (peak_pos),
    .peak_frac  (peak_frac),
    .peak_taps  (peak_taps),
    .freq       (freq_q),
    .fb_pos     (fb_pos_q),
    .sb_pos     (sb_pos_q),
    .sb_frac    (sb_frac_q),
    .taps       (taps_q),
    .sb_metric  (sb_metric_q),
    .cell_index (cell_q),
    .eq_state   (eq_state_q),
    .eq_metric  (eq_metric_q),
    .flags      (flags_q),
    .frames     (frames_q),
    .fn         (fn_q),
    .sb_qbit    (sb_qbit_q),
    .use_peak   (peak_take),
    .use_state  (offer_state),
    .word       (wr_word_q),
    .rec_data   (rec_data),
    .table_word (tbl_wr_data)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    case (state_q)
      S_TABLE:                                       step = 4'd10;
      S_RING_START, S_RING_WAIT:                     step = 4'd1;
      S_FB_READ, S_FB_WAIT, S_FB_TARGET:             step = 4'd2;
      S_SB_WAIT:                                     step = 4'd3;
      S_SEARCH, S_PEAK:                              step = 4'd4;
      S_RECORD_T:                                    step = 4'd5;
      S_EQ_LOAD, S_EQ_READ, S_EQ_WAIT:               step = 4'd6;
      S_SOFT_START, S_SOFT_WAIT:                     step = 4'd7;
      S_FN_WAIT, S_FN_CALC, S_FN_APPLY:              step = 4'd8;
      S_RECORD_S, S_WRITE, S_DRAIN:                  step = 4'd9;
      default:                                       step = 4'd0;
    endcase
  end

  assign ring_run        = ring_run_q;
  assign ring_start      = ring_start_q;
  assign nco_freq        = nco_q;
  assign corr_tsc_mode   = tsc_mode_q;
  assign corr_tsc        = tsc_q;
  assign eq_taps_load    = taps_load_q;
  assign eq_taps         = taps_q;
  assign soft_start      = soft_start_q;
  assign soft_count      = 10'(SOFT_VALUES);
  assign tb_fn_load      = fn_load_q;
  assign tb_fn_value     = fn_q;
  assign tb_fn_frames    = fn_frames_q;
  assign tb_adjust       = adjust_q;
  assign tb_adjust_qbits = adjust_qbits_q;
  assign evt_toggle      = evt_q;

  assign status[STS_WORD +: 28] = {tries_q, last_cmd_q, result_q, broken_q, fn_timeout_q, fn_extra_q,
                                   fn_early_q, eq_range_q, overrun_q, fb_fail_q, aborted_q, rejected_q,
                                   ready_q, step, busy};
  assign status[STS_FB_FREQ +: 24]   = freq_q;
  assign status[STS_FB_POS +: 12]    = fb_pos_q;
  assign status[STS_FB_METRIC +: 16] = fb_metric_q;
  assign status[STS_FREEZE +: 24]    = freeze_q;
  assign status[STS_SB_POS +: 12]    = sb_pos_q;
  assign status[STS_SB_FRAC +: 6]    = sb_frac_q;
  assign status[STS_SB_METRIC +: 32] = sb_metric_q;
  assign status[STS_TAPS +: 110]     = taps_q;
  assign status[STS_EQ_STATE +: 4]   = eq_state_q;
  assign status[STS_EQ_METRIC +: 12] = eq_metric_q;
  assign status[STS_FN +: 19]        = fn_q;
  assign status[STS_FN_FRAMES +: 8]  = frames_q;
  assign status[STS_SB_QBIT +: 13]   = sb_qbit_q;
  assign status[STS_LAGS +: 8]       = 8'(LAGS);

endmodule
