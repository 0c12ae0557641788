// Two-input clock multiplexer, built on a kit mux cell so that its place in the tree is known.
module hdb_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,       // 1: clk_test
  output logic clk_out
);

  // No glitch protection: select is static, and a full reset follows every change of it.
  sg13g2_mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule
