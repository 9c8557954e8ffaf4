// ============================================================================
// soft_port.sv : soft-decision stream from the soft buffer
// ============================================================================

module soft_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_rst_n,
  input  logic       start,
  input  logic [9:0] count,
  output logic       done,
  output logic       rd_en,
  output logic [9:0] rd_addr,
  input  logic [7:0] rd_data,
  output logic [7:0] soft_data,
  output logic       soft_valid,
  output logic       soft_last,
  input  logic       soft_ready
);

  logic [9:0] next_q;
  logic [9:0] last_q;
  logic       issuing_q;
  logic       p1_q;
  logic       p1_last_q;
  logic       rd_last_q;
  logic       dv_q;
  logic       dv_last_q;
  logic [7:0] data_q;
  logic [8:0] fifo_q [0:3];
  logic [1:0] wr_ptr_q;
  logic [1:0] rd_ptr_q;
  logic [2:0] fill_q;
  logic [2:0] in_flight;
  logic [3:0] occupied;
  logic       issue;
  logic       issue_last;
  logic       accept;
  logic       out_free;
  logic       pop;
  logic       bypass;
  logic       push;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // Four slots behind the port register cover the four-cycle read loop.
  assign accept     = soft_valid && soft_ready;
  assign in_flight  = {2'd0, rd_en} + {2'd0, p1_q} + {2'd0, dv_q};
  assign occupied   = {3'd0, soft_valid && !accept} + {1'b0, fill_q} + {1'b0, in_flight};
  assign issue      = issuing_q && (occupied < 4'd4);
  assign issue_last = issue && (next_q == last_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done      <= 1'b1;
      issuing_q <= 1'b0;
      next_q    <= '0;
      last_q    <= '0;
      rd_en     <= 1'b0;
      rd_addr   <= '0;
      rd_last_q <= 1'b0;
      p1_q      <= 1'b0;
      p1_last_q <= 1'b0;
    end else begin
      rd_en     <= issue;
      rd_last_q <= issue_last;
      p1_q      <= rd_en;
      p1_last_q <= rd_last_q;
      if (issue) begin
        rd_addr <= next_q;
        next_q  <= next_q + 10'd1;
      end
      if (start && done && (count != 10'd0)) begin
        done      <= 1'b0;
        issuing_q <= 1'b1;
        next_q    <= '0;
        last_q    <= count - 10'd1;
      end else if (issue_last) begin
        issuing_q <= 1'b0;
      end
      if (accept && soft_last) begin
        done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The macro holds its read data for one cycle only, so it is captured at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dv_q      <= 1'b0;
      dv_last_q <= 1'b0;
      data_q    <= '0;
    end else begin
      dv_q      <= p1_q;
      dv_last_q <= p1_last_q;
      if (p1_q) begin
        data_q <= rd_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  assign out_free = !soft_valid || accept;
  assign pop      = out_free && (fill_q != 3'd0);
  assign bypass   = out_free && (fill_q == 3'd0) && dv_q;
  assign push     = dv_q && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      fill_q   <= '0;
      for (int e = 0; e < 4; e++) begin
        fifo_q[e] <= '0;
      end
    end else begin
      if (push) begin
        fifo_q[wr_ptr_q] <= {dv_last_q, data_q};
        wr_ptr_q         <= wr_ptr_q + 2'd1;
      end
      if (pop) begin
        rd_ptr_q <= rd_ptr_q + 2'd1;
      end
      if (push && !pop) begin
        fill_q <= fill_q + 3'd1;
      end else if (pop && !push) begin
        fill_q <= fill_q - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      soft_valid <= 1'b0;
    end else if (!rst_n) begin
      soft_valid <= 1'b0;
    end else if (pop || bypass) begin
      soft_valid <= 1'b1;
    end else if (accept) begin
      soft_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_data <= '0;
      soft_last <= 1'b0;
    end else if (pop) begin
      soft_data <= fifo_q[rd_ptr_q][7:0];
      soft_last <= fifo_q[rd_ptr_q][8];
    end else if (bypass) begin
      soft_data <= data_q;
      soft_last <= dv_last_q;
    end
  end

endmodule
