// ============================================================================
// corr_reference.sv : pass counter and training symbol sequencer
// ============================================================================

module corr_reference (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tsc_mode,
  input  logic [2:0] tsc,
  input  logic       in_valid,
  input  logic       pass_first,
  output logic       ref_valid,
  output logic       ref_first,
  output logic       ref_last,
  output logic [1:0] ref_code,
  output logic       complete
);

  // --------------------------------------------------------------------------
  // Symbol signs, bit k set where symbol k is -1
  // --------------------------------------------------------------------------

  localparam logic [63:0] SB_NEGATIVE = 64'hD86E_A2B4_F020_469D;

  localparam logic [25:0] TSC_NEGATIVE [8] = '{
    26'h3A4_43A4,
    26'h3B4_7BB4,
    26'h1C2_5DC2,
    26'h1E2_2DE2,
    26'h358_2758,
    26'h172_0D72,
    26'h3E5_1BE5,
    26'h0F7_48F7
  };

  // --------------------------------------------------------------------------
  // Pass cycle counter
  // --------------------------------------------------------------------------

  logic [7:0] count;
  logic [7:0] cycle;

  assign cycle = pass_first ? 8'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else if (in_valid) begin
      count <= cycle + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol of the current cycle
  // --------------------------------------------------------------------------

  logic [6:0] symbol;
  logic [6:0] symbol_last;
  logic [7:0] complete_first;
  logic       in_range;
  logic       negative;
  logic [1:0] code;

  assign symbol         = cycle[7:1];
  assign symbol_last    = tsc_mode ? 7'd25 : 7'd63;
  assign complete_first = tsc_mode ? 8'd50 : 8'd126;
  assign in_range       = symbol <= symbol_last;

  always_comb begin
    if (tsc_mode) begin
      negative = TSC_NEGATIVE[tsc][symbol[4:0]];
    end else begin
      negative = SB_NEGATIVE[symbol[5:0]];
    end
  end

  // conj(c_k) is (-j)^k times the symbol sign
  assign code = symbol[1:0] + {negative, 1'b0};

  // --------------------------------------------------------------------------
  // Reference for lag 0
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_first <= 1'b0;
      ref_last  <= 1'b0;
      ref_code  <= 2'd0;
      complete  <= 1'b0;
    end else begin
      ref_valid <= in_valid & ~cycle[0] & in_range;
      ref_first <= symbol == 7'd0;
      ref_last  <= symbol == symbol_last;
      ref_code  <= code;
      complete  <= in_valid & (cycle >= complete_first);
    end
  end

endmodule
