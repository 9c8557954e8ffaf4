// ============================================================================
// trellis_acs.sv : branch metrics, 16 ACS units and best state
// ============================================================================

module trellis_acs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             x_valid,
  input  logic             x_first,
  input  logic             x_last,
  input  logic [10:0]      x,
  input  logic [7:0][9:0]  constants,
  output logic             surv_we,
  output logic [7:0]       surv_addr,
  output logic [31:0]      surv_wdata,
  output logic             end_valid,
  output logic [3:0]       end_state,
  output logic [11:0]      end_metric
);

  localparam logic [11:0] START_METRIC = 12'hE00;

  // 12-bit carry-select adder in parts of four bits, for the ACS loop and
  // the branch metrics, whose ripple adders are too slow at the slow corner
  function automatic logic [11:0] fast_add(input logic [11:0] a, input logic [11:0] b, input logic carry_in);
    logic [4:0] low;
    logic [4:0] middle0;
    logic [4:0] middle1;
    logic [3:0] high0;
    logic [3:0] high1;
    logic       carry_high;
    low        = {1'b0, a[3:0]} + {1'b0, b[3:0]} + 5'(carry_in);
    middle0    = {1'b0, a[7:4]} + {1'b0, b[7:4]};
    middle1    = {1'b0, a[7:4]} + {1'b0, b[7:4]} + 5'd1;
    high0      = a[11:8] + b[11:8];
    high1      = a[11:8] + b[11:8] + 4'd1;
    carry_high = low[4] ? middle1[4] : middle0[4];
    return {carry_high ? high1 : high0, low[4] ? middle1[3:0] : middle0[3:0], low[3:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Stage valid and tags
  // --------------------------------------------------------------------------

  logic unit_valid;
  logic unit_first;
  logic unit_last;
  logic branch_valid;
  logic branch_last;
  logic acs_valid;
  logic acs_first;
  logic acs_last;
  logic group_valid;
  logic group_first;
  logic group_last;
  logic best_valid;
  logic best_last;
  logic branch_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid   <= 1'b0;
      unit_first   <= 1'b0;
      unit_last    <= 1'b0;
      branch_valid <= 1'b0;
      branch_first <= 1'b0;
      branch_last  <= 1'b0;
      acs_valid    <= 1'b0;
      acs_first    <= 1'b0;
      acs_last     <= 1'b0;
      group_valid  <= 1'b0;
      group_first  <= 1'b0;
      group_last   <= 1'b0;
      best_valid   <= 1'b0;
      best_last    <= 1'b0;
    end else begin
      unit_valid   <= x_valid;
      unit_first   <= x_valid && x_first;
      unit_last    <= x_valid && x_last;
      branch_valid <= unit_valid;
      branch_first <= unit_first;
      branch_last  <= unit_last;
      acs_valid    <= branch_valid;
      acs_first    <= branch_first;
      acs_last     <= branch_last;
      group_valid  <= acs_valid;
      group_first  <= acs_first;
      group_last   <= acs_last;
      best_valid   <= group_valid;
      best_last    <= group_last;
    end
  end

  // --------------------------------------------------------------------------
  // Branch metrics
  // --------------------------------------------------------------------------

  logic [15:0][7:0] unit_d;
  logic [15:0][7:0] unit_q;
  logic [15:0][7:0] branch_q;
  logic [7:0][8:0]  delta_d;
  logic [7:0][8:0]  delta_q;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic signed [11:0] value;
      if (s < 8) begin
        value = fast_add(12'($signed(x)), ~12'($signed(constants[s])), 1'b1);
      end else begin
        value = fast_add(12'($signed(x)), 12'($signed(constants[15-s])), 1'b0);
      end
      if (value > 12'sd127) begin
        unit_d[s] = 8'd127;
      end else if (value < -12'sd127) begin
        unit_d[s] = -8'd127;
      end else begin
        unit_d[s] = value[7:0];
      end
    end
  end

  trellis_bank #(.WIDTH(128)) u_unit (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (x_valid),
    .d       (unit_d),
    .q       (unit_q)
  );

  // Pair differences for the ACS comparison
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      delta_d[q] = 9'($signed(unit_q[q])) - 9'($signed(unit_q[q+8]));
    end
  end

  trellis_bank #(.WIDTH(128)) u_branch (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (unit_valid),
    .d       (unit_q),
    .q       (branch_q)
  );

  trellis_bank #(.WIDTH(72)) u_delta (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (unit_valid),
    .d       (delta_d),
    .q       (delta_q)
  );

  // --------------------------------------------------------------------------
  // Add-compare-select
  // --------------------------------------------------------------------------

  // The loop holds one adder, one comparator and one select. The difference
  // of the candidates is formed from the old metrics and the registered
  // branch-metric difference, so that it does not wait for the two sums.
  logic [11:0]       metric_d [16];
  logic [11:0]       metric_q [16];
  logic [11:0]       diff_d [16];
  logic [11:0]       diff_q [16];
  logic [15:0]       decision_d;
  logic [15:0]       decision_q;
  logic              metric_init;

  assign metric_init = unit_valid && unit_first;

  for (genvar t = 0; t < 16; t++) begin : gen_acs
    localparam int          Q0    = t / 2;
    localparam int          Q1    = t / 2 + 8;
    localparam logic [11:0] START = (t == 0) ? 12'd0 : START_METRIC;

    logic [11:0] branch0;
    logic [11:0] branch1;
    logic [11:0] offset;
    logic [11:0] candidate0;
    logic [11:0] candidate1;
    logic [11:0] save_sum;
    logic [11:0] save_carry;

    // A subtracted value enters inverted, with a carry in
    if (t % 2 == 0) begin : gen_plus
      assign branch0 = 12'($signed(branch_q[Q0]));
      assign branch1 = 12'($signed(branch_q[Q1]));
      assign offset  = 12'($signed(delta_q[Q0]));
    end else begin : gen_minus
      assign branch0 = ~12'($signed(branch_q[Q0]));
      assign branch1 = ~12'($signed(branch_q[Q1]));
      assign offset  = ~12'($signed(delta_q[Q0]));
    end

    // The start values enter through the candidates, off the decision path
    assign candidate0 = metric_init ? START : fast_add(metric_q[Q0], branch0, t[0]);
    assign candidate1 = metric_init ? START : fast_add(metric_q[Q1], branch1, t[0]);

    // d = pm(q) + ~pm(q + 8) + 1 + offset through one carry-save level
    assign save_sum      = metric_q[Q0] ^ ~metric_q[Q1] ^ offset;
    assign save_carry    = (metric_q[Q0] & ~metric_q[Q1]) | (metric_q[Q0] & offset) | (~metric_q[Q1] & offset);
    assign diff_d[t]     = fast_add(save_sum, {save_carry[10:0], 1'b1}, t[0]);
    assign decision_d[t] = diff_d[t][11];

    always_comb begin
      if (decision_d[t]) begin
        metric_d[t] = candidate1;
      end else begin
        metric_d[t] = candidate0;
      end
    end

    trellis_bank #(.WIDTH(12)) u_metric (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (branch_valid || metric_init),
      .d       (metric_d[t]),
      .q       (metric_q[t])
    );

    trellis_bank #(.WIDTH(12)) u_diff (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (branch_valid),
      .d       (diff_d[t]),
      .q       (diff_q[t])
    );
  end

  trellis_bank #(.WIDTH(16)) u_decision (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (branch_valid),
    .d       (decision_d),
    .q       (decision_q)
  );

  // --------------------------------------------------------------------------
  // Best state of each group of four
  // --------------------------------------------------------------------------

  function automatic logic later_wins(input logic [11:0] earlier, input logic [11:0] later);
    logic [11:0] gap;
    gap = later - earlier;
    return !gap[11] && (later != earlier);
  endfunction

  logic [7:0]        margin [16];
  logic [3:0][21:0]  group_d;
  logic [3:0][21:0]  group_q;
  logic [15:0]       group_decision_q;

  for (genvar s = 0; s < 16; s++) begin : gen_margin
    logic [11:0] size;

    assign size      = diff_q[s][11] ? -diff_q[s] : diff_q[s];
    assign margin[s] = (size > 12'd255) ? 8'd255 : size[7:0];
  end

  // All six comparisons of a group run in parallel, then pick the tree's winner
  for (genvar g = 0; g < 4; g++) begin : gen_best4
    logic       win01;
    logic       win23;
    logic       win02;
    logic       win03;
    logic       win12;
    logic       win13;
    logic       final_win;
    logic [1:0] pick;

    assign win01     = later_wins(metric_q[4*g], metric_q[4*g+1]);
    assign win23     = later_wins(metric_q[4*g+2], metric_q[4*g+3]);
    assign win02     = later_wins(metric_q[4*g], metric_q[4*g+2]);
    assign win03     = later_wins(metric_q[4*g], metric_q[4*g+3]);
    assign win12     = later_wins(metric_q[4*g+1], metric_q[4*g+2]);
    assign win13     = later_wins(metric_q[4*g+1], metric_q[4*g+3]);
    assign final_win = win01 ? (win23 ? win13 : win12) : (win23 ? win03 : win02);
    assign pick      = {final_win, final_win ? win23 : win01};

    assign group_d[g] = {margin[4*g+pick], pick, metric_q[4*g+pick]};
  end

  trellis_bank #(.WIDTH(88)) u_group (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (acs_valid),
    .d       (group_d),
    .q       (group_q)
  );

  trellis_bank #(.WIDTH(16)) u_group_decision (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (acs_valid),
    .d       (decision_q),
    .q       (group_decision_q)
  );

  // --------------------------------------------------------------------------
  // Best state of the step and survivor word
  // --------------------------------------------------------------------------

  logic [11:0] group_metric [4];
  logic [9:0]  group_detail [4];
  logic [1:0]  winner;
  logic [7:0]  address_d;
  logic [47:0] best_d;
  logic [47:0] best_q;

  for (genvar g = 0; g < 4; g++) begin : gen_group
    assign group_metric[g] = group_q[g][11:0];
    assign group_detail[g] = group_q[g][21:12];
  end

  logic win01;
  logic win23;
  logic win02;
  logic win03;
  logic win12;
  logic win13;
  logic final_win;

  assign win01     = later_wins(group_metric[0], group_metric[1]);
  assign win23     = later_wins(group_metric[2], group_metric[3]);
  assign win02     = later_wins(group_metric[0], group_metric[2]);
  assign win03     = later_wins(group_metric[0], group_metric[3]);
  assign win12     = later_wins(group_metric[1], group_metric[2]);
  assign win13     = later_wins(group_metric[1], group_metric[3]);
  assign final_win = win01 ? (win23 ? win13 : win12) : (win23 ? win03 : win02);
  assign winner    = {final_win, final_win ? win23 : win01};

  assign address_d = group_first ? 8'd0 : best_q[47:40] + 8'd1;

  // best_q holds address, margin, state, metric and decisions
  assign best_d = {address_d, group_detail[winner][9:2], winner, group_detail[winner][1:0],
                   group_metric[winner], group_decision_q};

  trellis_bank #(.WIDTH(48)) u_best (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (group_valid),
    .d       (best_d),
    .q       (best_q)
  );

  assign surv_we    = best_valid;
  assign surv_addr  = best_q[47:40];
  assign surv_wdata = {8'd0, best_q[39:32], best_q[15:0]};
  assign end_valid  = best_valid && best_last;
  assign end_state  = best_q[31:28];
  assign end_metric = best_q[27:16];

endmodule
