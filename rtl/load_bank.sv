// ============================================================================
// load_bank.sv : clock-gated register bank loading on enable
// ============================================================================

module load_bank #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // One gate for every 20 flip-flops keeps the leaf slew within budget.
  localparam int GROUP  = 20;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LSB = g * GROUP;
    localparam int MSB = (LSB + GROUP < WIDTH) ? LSB + GROUP - 1 : WIDTH - 1;

    logic           gclk;
    logic [MSB:LSB] bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= RESET[MSB:LSB];
      end else begin
        bits <= d[MSB:LSB];
      end
    end

    assign q[MSB:LSB] = bits;
  end

endmodule
