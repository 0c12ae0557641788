// Records, in each partition's deskew buffer, the number checks that waited for their release.
`timescale 1ns / 1ps

// A marker that its partition reported without its number, and that enters the deskew buffer before the release
// that it takes, sets the number check's wait flag; the release then starts the check. One copy is bound into each
// deskew buffer of the RTL. It samples on the falling edge of the buffer's clock, when the registers of the last
// rising edge have settled, counts the cycles in which the flag is high, and at each release that finds the flag
// high records a check and the length of its wait. It prints one line at the end of the run, which
// checks/bench_number_check.mk reads. It reaches into the design, so it is not part of the sign-off's bench.
module number_check_watch (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] partition_index,
  input logic       waiting,                     // the number check's wait flag
  input logic       release_now                  // the release input
);

  int checks = 0;                                // releases that found the flag high
  int longest = 0;                               // cycles of the longest wait, its release's cycle included
  int wait_cycles = 0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || waiting !== 1'b1) begin
      wait_cycles = 0;
    end else begin
      wait_cycles++;
      if (release_now === 1'b1) begin
        checks++;
        if (wait_cycles > longest) begin
          longest = wait_cycles;
        end
        wait_cycles = 0;
      end
    end
  end

  final begin
    $display("NUMBER CHECK WATCH partition %0d: %0d checks after a wait, longest wait %0d cycles", partition_index,
             checks, longest);
  end

endmodule

bind hdb_deskew number_check_watch u_number_check_watch (
  .clk             (clk),
  .rst_n           (rst_n),
  .partition_index (partition_index),
  .waiting         (check_waiting_q),
  .release_now     (ts_release)
);
