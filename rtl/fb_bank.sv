// ============================================================================
// fb_bank.sv : enable-loaded register bank behind clock gates
// ============================================================================

module fb_bank #(
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // One clock gate for every 20 flip-flops
  localparam int SLICE  = 20;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW  = s * SLICE;
    localparam int HIGH = (LOW + SLICE < WIDTH) ? LOW + SLICE : WIDTH;

    logic                  gclk;
    logic [HIGH-LOW-1:0]   slice_q;

    clock_gate u_cg (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      slice_q <= d[HIGH-1:LOW];
    end

    assign q[HIGH-1:LOW] = slice_q;
  end

endmodule
