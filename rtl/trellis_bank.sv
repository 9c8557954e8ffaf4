// ============================================================================
// trellis_bank.sv : clock-gated register bank of the equalizer
// ============================================================================

module trellis_bank #(
  parameter int WIDTH = 20,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // One gate drives at most 20 flip-flops to keep the leaf slew low.
  localparam int SLICE  = 20;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar g = 0; g < SLICES; g++) begin : gen_slice
    localparam int LOW  = g * SLICE;
    localparam int HIGH = (LOW + SLICE > WIDTH) ? WIDTH - 1 : LOW + SLICE - 1;

    logic            gclk;
    logic [HIGH:LOW] slice_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    if (RESET) begin : gen_reset
      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          slice_q <= '0;
        end else begin
          slice_q <= d[HIGH:LOW];
        end
      end
    end else begin : gen_plain
      always_ff @(posedge gclk) begin
        slice_q <= d[HIGH:LOW];
      end
    end

    // Each slice drives its own bits, so no bit has two driving blocks
    assign q[HIGH:LOW] = slice_q;
  end

endmodule
