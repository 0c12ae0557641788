// Integrated clock gate with a scan enable, built on the kit's gating cell.
module hdb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // The kit cell is instantiated so that synthesis keeps one glitch-free gate here.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule
