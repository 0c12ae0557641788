// Reset synchronizer that asserts at once and releases after two clock edges.
module hdb_reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // TEST BYPASS
  // Both stages are scan flops, so shifting a pattern through them would pulse the domain's reset.
  // In test mode the raw reset pin drives the domain instead. A kit mux cell is used so that the
  // bypass stays one known cell for case analysis and is not merged into the reset tree.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
