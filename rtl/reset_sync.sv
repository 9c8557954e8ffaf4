// ============================================================================
// reset_sync.sv : reset synchronizer, both edges on clk
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // No asynchronous clear, so that assertion also lands on a clk edge.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    sync <= meta;
  end

  // Scan controls the reset straight from the port.
  assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule
