// Lane receiver on rx_clk, writing lane words into the elastic buffer.
module hdb_lane_rx (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  // The time over threshold, lane_data[31:26], is not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] lane_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        lane_valid,
  input  logic        lane_mark,
  input  logic        wr_full,
  output logic        wr_en,
  output logic [26:0] wr_word,         // {mark, data[25:0]}
  output logic [7:0]  drop_full_gray   // words dropped on a full buffer, Gray coded
);

  // INPUT REGISTERS
  logic [25:0] data_q;
  logic        valid_q;
  logic        mark_q;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= lane_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    data_q <= lane_data[25:0];
    mark_q <= lane_mark;
  end

  // ALIGNMENT
  // After reset the lane is mid-timeslice, so data words are dropped until a marker enters the buffer.
  logic aligned_q;
  logic candidate;
  logic dropped_full;

  assign candidate = valid_q & (aligned_q | mark_q);
  assign wr_en = candidate & ~wr_full;
  assign wr_word = {mark_q, data_q};
  assign dropped_full = candidate & wr_full;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      aligned_q <= 1'b0;
    end else if (wr_en & mark_q) begin
      aligned_q <= 1'b1;
    end
  end

  // FULL DROP COUNTER
  // The Gray copy is a plain register, because its bits go straight into the core synchronizer.
  logic [7:0] drop_count_q;
  logic [7:0] drop_count_next;
  logic [7:0] drop_gray_q;

  assign drop_count_next = drop_count_q + 8'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      drop_count_q <= '0;
      drop_gray_q <= '0;
    end else if (dropped_full) begin
      drop_count_q <= drop_count_next;
      drop_gray_q <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  assign drop_full_gray = drop_gray_q;

endmodule
