// ============================================================================
// fn_port.sv : frame-number return input
// ============================================================================

module fn_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic [18:0] fn_data,
  input  logic        fn_valid,
  output logic        fn_ready,
  output logic        out_valid,
  output logic [18:0] out_data
);

  logic take;

  assign take = fn_valid && fn_ready;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      fn_ready <= 1'b0;
    end else begin
      fn_ready <= rst_n;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= take;
      if (take) begin
        out_data <= fn_data;
      end
    end
  end

endmodule
