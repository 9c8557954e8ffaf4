// ============================================================================
// record_builder.sv : handoff records and neighbor-table words
// ============================================================================

module record_builder (
  // peak outputs of the correlator bank
  input  logic [11:0]  peak_pos,
  input  logic [5:0]   peak_frac,
  input  logic [109:0] peak_taps,

  // result registers
  input  logic [23:0]  freq,
  input  logic [11:0]  fb_pos,
  input  logic [11:0]  sb_pos,
  input  logic [5:0]   sb_frac,
  input  logic [109:0] taps,
  input  logic [31:0]  sb_metric,
  input  logic [3:0]   cell_index,
  input  logic [3:0]   eq_state,
  input  logic [11:0]  eq_metric,
  input  logic [7:0]   flags,
  input  logic [7:0]   frames,
  input  logic [18:0]  fn,
  input  logic [12:0]  sb_qbit,

  // selects
  input  logic         use_peak,
  input  logic         use_state,
  input  logic [3:0]   word,

  output logic [127:0] rec_data,
  output logic [31:0]  table_word
);

  logic [127:0] timing_peak;
  logic [127:0] timing_regs;
  logic [127:0] state_regs;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  assign timing_peak = {peak_taps, peak_frac, peak_pos};
  assign timing_regs = {taps, sb_frac, sb_pos};
  assign state_regs  = {24'd0, frames, sb_qbit, fn, flags, eq_metric, eq_state, cell_index, fb_pos, freq};

  always_comb begin
    if (use_peak) begin
      rec_data = timing_peak;
    end else if (use_state) begin
      rec_data = state_regs;
    end else begin
      rec_data = timing_regs;
    end
  end

  // --------------------------------------------------------------------------
  // Table words
  // --------------------------------------------------------------------------

  always_comb begin
    case (word)
      4'd0:    table_word = {8'd0, freq};
      4'd1:    table_word = {2'd0, fb_pos, sb_frac, sb_pos};
      4'd2:    table_word = {10'd0, taps[21:0]};
      4'd3:    table_word = {10'd0, taps[43:22]};
      4'd4:    table_word = {10'd0, taps[65:44]};
      4'd5:    table_word = {10'd0, taps[87:66]};
      4'd6:    table_word = {10'd0, taps[109:88]};
      4'd7:    table_word = sb_metric;
      4'd8:    table_word = {frames, flags, eq_metric, eq_state};
      default: table_word = {sb_qbit, fn};
    endcase
  end

endmodule
