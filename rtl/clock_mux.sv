// ============================================================================
// clock_mux.sv : static two-input clock select
// ============================================================================

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // sel is a mode pin held by case analysis, so no glitch-free switch is needed.
  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
