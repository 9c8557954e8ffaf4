// ============================================================================
// capture_fifo.sv : 8-entry asynchronous sample FIFO, Gray pointers
// ============================================================================

module capture_fifo (
  // write side (sample clock)
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [23:0] wr_data,

  // read side (core clock)
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [23:0] rd_data,

  input  logic        scan_en
);

  logic [3:0]       wr_bin;
  logic [3:0]       wr_gray;
  logic [3:0]       wr_bin_next;
  logic [3:0]       rd_gray_sync;
  logic             full;
  logic             push;
  logic             wr_ptr_clk;
  logic [7:0][23:0] entry;
  logic [3:0]       rd_bin;
  logic [3:0]       rd_gray;
  logic [3:0]       rd_bin_next;
  logic [3:0]       wr_gray_sync;
  logic             rd_ptr_clk;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign full        = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign push        = wr_valid & ~full;
  assign wr_bin_next = wr_bin + 4'd1;

  clock_gate u_wr_ptr_gate (
    .clk         (wr_clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (wr_ptr_clk)
  );

  always_ff @(posedge wr_ptr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[3:1]};
    end
  end

  // entries, two gates each
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic        entry_load;
    logic        entry_clk_lo;
    logic        entry_clk_hi;
    logic [11:0] entry_lo;
    logic [11:0] entry_hi;

    assign entry_load = push & (wr_bin[2:0] == 3'(k));

    clock_gate u_gate_lo (
      .clk         (wr_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk_lo)
    );

    clock_gate u_gate_hi (
      .clk         (wr_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk_hi)
    );

    always_ff @(posedge entry_clk_lo) begin
      entry_lo <= wr_data[11:0];
    end

    always_ff @(posedge entry_clk_hi) begin
      entry_hi <= wr_data[23:12];
    end

    assign entry[k] = {entry_hi, entry_lo};
  end

  sync_2ff #(
    .WIDTH (4)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (4)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // The read side never waits, so every word is taken as soon as it is seen.
  assign rd_valid    = (rd_gray != wr_gray_sync);
  assign rd_bin_next = rd_bin + 4'd1;

  // Entries are stable for two read-side cycles before the pointer shows them.
  assign rd_data = entry[rd_bin[2:0]];

  clock_gate u_rd_ptr_gate (
    .clk         (rd_clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gclk        (rd_ptr_clk)
  );

  always_ff @(posedge rd_ptr_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[3:1]};
    end
  end

endmodule
