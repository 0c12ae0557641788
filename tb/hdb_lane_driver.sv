// Plays one lane's recorded word stream on its own recovered clock.
`timescale 1ns / 1ps

module hdb_lane_driver #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        start,
  output logic [31:0] lane_data,
  output logic        lane_valid,
  output logic        lane_mark,
  output int          entries
);

  localparam int DEPTH = 32768;

  // Stream entries: {op, value}; op 0 idle for value cycles, 1 data word, 2 marker, 15 end
  logic [35:0] stream [DEPTH];
  int position;
  int idle;
  logic finished;

  initial begin
    string folder;
    string test;
    string delays;
    int delay [4];
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    for (int i = 0; i < DEPTH; i++) begin
      stream[i] = {4'hF, 32'h0};
    end
    $readmemh($sformatf("%s/%s/lane%0d.hex", folder, test, LANE), stream);
    entries = 0;
    while (entries < DEPTH && stream[entries][35:32] != 4'hF) begin
      entries++;
    end
    position = 0;
    idle = 0;
    // Lane words of delay ahead of the stream, which add to the case's own skew
    if ($value$plusargs("lane_delay=%s", delays)) begin
      if ($sscanf(delays, "%d,%d,%d,%d", delay[0], delay[1], delay[2], delay[3]) != 4 || delay[LANE] < 0) begin
        $display("BENCH FAIL +lane_delay=%s needs four word counts", delays);
        $fatal(1, "BENCH FAIL");
      end
      idle = delay[LANE];
    end
    finished = 1'b0;
    lane_valid = 1'b0;
    lane_mark = 1'b0;
    lane_data = '0;
  end

  // DRIVE ON THE FALLING EDGE
  // Idle cycles carry random data, which the lane must ignore.
  always @(negedge rx_clk) begin
    if (!start || finished) begin
      lane_valid <= 1'b0;
      lane_mark <= 1'b0;
      lane_data <= $urandom;
    end else if (idle > 0) begin
      idle <= idle - 1;
      lane_valid <= 1'b0;
      lane_mark <= 1'b0;
      lane_data <= $urandom;
    end else begin
      case (stream[position][35:32])
        4'd0: begin
          idle <= int'(stream[position][31:0]) - 1;
          lane_valid <= 1'b0;
          lane_mark <= 1'b0;
          lane_data <= $urandom;
        end
        4'd1: begin
          lane_valid <= 1'b1;
          lane_mark <= 1'b0;
          lane_data <= stream[position][31:0];
        end
        4'd2: begin
          lane_valid <= 1'b1;
          lane_mark <= 1'b1;
          lane_data <= stream[position][31:0];
        end
        default: begin
          finished <= 1'b1;
          lane_valid <= 1'b0;
          lane_mark <= 1'b0;
          lane_data <= $urandom;
        end
      endcase
      if (stream[position][35:32] != 4'hF) begin
        position <= position + 1;
      end
    end
  end

endmodule
