// ============================================================================
// trellis_traceback.sv : survivor traceback and soft-value writes
// ============================================================================

module trellis_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        end_valid,
  input  logic [3:0]  end_state,
  input  logic [11:0] end_metric,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        soft_we,
  output logic [9:0]  soft_addr,
  output logic [7:0]  soft_data,
  output logic        done,
  output logic [3:0]  state,
  output logic [11:0] metric
);

  localparam logic [7:0] LAST_WORD  = 8'd147;
  localparam logic [7:0] FIRST_WORD = 8'd6;

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  logic read_active;
  logic read_wait;
  logic word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      rd_addr     <= 8'd0;
      read_wait   <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      if (end_valid) begin
        read_active <= 1'b1;
        rd_addr     <= LAST_WORD;
      end else if (read_active) begin
        read_active <= (rd_addr != FIRST_WORD);
        rd_addr     <= rd_addr - 8'd1;
      end
      read_wait  <= read_active;
      word_valid <= read_wait;
    end
  end

  assign rd_en = read_active;

  // Read data follows the falling edge, so it is registered in the next cycle
  logic [23:0] word_q;

  trellis_bank #(.WIDTH(24)) u_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (read_wait),
    .d       (rd_data[23:0]),
    .q       (word_q)
  );

  // --------------------------------------------------------------------------
  // Path recursion
  // --------------------------------------------------------------------------

  logic [7:0] word_index;
  logic [3:0] path_state;
  logic [7:0] previous_margin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 8'd0;
      path_state <= 4'd0;
    end else if (end_valid) begin
      word_index <= LAST_WORD;
      path_state <= end_state;
    end else if (word_valid) begin
      word_index <= word_index - 8'd1;
      path_state <= {word_q[path_state], path_state[3:1]};
    end
  end

  trellis_bank #(.WIDTH(8)) u_previous (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (word_valid),
    .d       (word_q[23:16]),
    .q       (previous_margin)
  );

  // --------------------------------------------------------------------------
  // Soft values
  // --------------------------------------------------------------------------

  // Word k gives symbol k - 3, whose margin was stored with word k + 1
  logic [7:0] margin;
  logic [6:0] magnitude;
  logic       in_first_half;
  logic       in_second_half;
  logic       write;
  logic [9:0] address;
  logic [7:0] value;

  assign margin         = (word_index == LAST_WORD) ? word_q[23:16] : previous_margin;
  assign magnitude      = (margin > 8'd127) ? 7'd127 : margin[6:0];
  assign in_first_half  = (word_index >= 8'd6) && (word_index <= 8'd44);
  assign in_second_half = (word_index >= 8'd109) && (word_index <= LAST_WORD);
  assign write          = word_valid && (in_first_half || in_second_half);
  assign address        = in_first_half ? 10'(word_index - 8'd6) : 10'(word_index - 8'd70);
  assign value          = path_state[3] ? -{1'b0, magnitude} : {1'b0, magnitude};

  trellis_bank #(.WIDTH(18), .RESET(1'b1)) u_soft (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write),
    .d       ({address, value}),
    .q       ({soft_addr, soft_data})
  );

  logic last_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_we    <= 1'b0;
      last_write <= 1'b0;
      done       <= 1'b0;
    end else begin
      soft_we    <= write;
      last_write <= word_valid && (word_index == FIRST_WORD);
      done       <= last_write;
    end
  end

  // --------------------------------------------------------------------------
  // End state
  // --------------------------------------------------------------------------

  trellis_bank #(.WIDTH(16), .RESET(1'b1)) u_end (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (end_valid),
    .d       ({end_state, end_metric}),
    .q       ({state, metric})
  );

endmodule
