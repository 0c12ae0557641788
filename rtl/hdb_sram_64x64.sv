// Single-port 64x64 SRAM macro with its read data register.
module hdb_sram_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata_q
);

  logic [63:0] macro_rdata;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // READ REGISTER
  // The macro output settles late in the cycle after a read, so it enters this register with
  // no logic in front. The macro holds its output between reads, so loading in every cycle
  // keeps each read word until the next one arrives.
  always_ff @(posedge clk) begin
    rdata_q <= macro_rdata;
  end

endmodule
