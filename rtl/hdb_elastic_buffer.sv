// Sixteen-entry elastic buffer that moves lane words from rx_clk into core_clk.
module hdb_elastic_buffer (
  // WRITE SIDE, rx_clk
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        wr_en,
  input  logic [26:0] wr_word,         // {mark, data[25:0]}
  output logic        wr_full,

  // READ SIDE, core_clk
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_flush,      // synchronous clear of the read side
  input  logic        rd_en,
  output logic [26:0] rd_word,         // oldest word, taken by rd_en in the same cycle
  output logic        rd_empty,
  output logic [4:0]  level,
  output logic        marker_held,     // a marker is readable and not yet read

  // FULL DROP COUNT
  input  logic [7:0]  drop_full_gray,  // rx_clk
  output logic        drop_full,       // core_clk, one pulse per counted drop

  // SCAN
  input  logic        test_mode
);

  localparam int DEPTH = 16;
  localparam int WORD_W = 27;

  // STORAGE
  // Written on rx_clk and read on core_clk. An entry is read only after its write pointer
  // has passed the synchronizer, so it is stable while the read path samples it. Each entry is
  // written under its own gated clock, so the array has one writer per entry. The array is packed,
  // so that it reads as sixteen registers, not as a memory with sixteen write clocks.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WORD_W-1:0] entry_q;
  /* verilator lint_on MULTIDRIVEN */

  // WRITE POINTER
  logic [4:0] write_count_q;
  logic [4:0] write_count_next;
  logic [4:0] write_gray_q;
  logic [4:0] read_gray_rx;
  logic [4:0] read_gray_q;
  logic       write_accept;

  assign wr_full = write_gray_q == {~read_gray_rx[4:3], read_gray_rx[2:0]};
  assign write_accept = wr_en & ~wr_full;
  assign write_count_next = write_count_q + 5'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_count_q <= '0;
      write_gray_q <= '0;
    end else if (write_accept) begin
      write_count_q <= write_count_next;
      write_gray_q <= write_count_next ^ (write_count_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;

    hdb_clock_gate u_gate (
      .clk       (rx_clk),
      .enable    (write_accept & (write_count_q[3:0] == 4'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[i] <= wr_word;
    end
  end

  hdb_synchronizer #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_rx)
  );

  // READ POINTER
  // The synchronized write pointer is registered once more before use. A lane reset moves the
  // write pointer to zero in one step, which the synchronizer may pass as a wrong value, and
  // lane_flush can arrive one cycle after it. The extra stage lets lane_flush mask that value.
  logic [4:0] write_gray_core;
  logic [4:0] write_binary;
  logic [4:0] write_count_core_q;
  logic [4:0] read_count_q;
  logic [4:0] read_count_next;
  logic       read_accept;
  logic [DEPTH-1:0] read_select;
  logic [WORD_W-1:0] entry_selected;

  hdb_synchronizer #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_binary[i] = ^(write_gray_core >> i);
    end
  end

  assign rd_empty = lane_flush | (write_count_core_q == read_count_q);
  assign read_accept = rd_en & ~rd_empty;
  assign read_count_next = read_count_q + 5'd1;
  assign level = lane_flush ? '0 : write_count_core_q - read_count_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_count_core_q <= '0;
      read_count_q <= '0;
      read_gray_q <= '0;
    end else if (lane_flush) begin
      write_count_core_q <= '0;
      read_count_q <= '0;
      read_gray_q <= '0;
    end else begin
      write_count_core_q <= write_binary;
      if (read_accept) begin
        read_count_q <= read_count_next;
        read_gray_q <= read_count_next ^ (read_count_next >> 1);
      end
    end
  end

  // READ DATA
  // The reader registers the word, so the crossing ends in its flops.
  assign read_select = DEPTH'(1) << read_count_q[3:0];

  always_comb begin
    entry_selected = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_selected = entry_selected | (entry_q[i] & {WORD_W{read_select[i]}});
    end
  end

  assign rd_word = entry_selected;

  // MARKERS HELD
  // A scan pointer reads the marker flag of each entry that the synchronized write pointer has shown, one
  // entry a cycle, so the deskew buffer learns of a marker that waits behind a backlog. The lane writes
  // at most one word per core cycle, so the scan catches up after any step of two. The scan never passes
  // the write pointer and the read pointer never passes the scan, so a marker is counted before or as it
  // is read.
  logic [4:0] scan_count_q;
  logic [4:0] markers_q;
  logic       scan;
  logic       scan_mark;
  logic       read_mark;

  assign scan = scan_count_q != write_count_core_q;
  assign scan_mark = scan & entry_q[scan_count_q[3:0]][WORD_W-1];
  assign read_mark = read_accept & entry_selected[WORD_W-1];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_count_q <= '0;
      markers_q <= '0;
    end else if (lane_flush) begin
      scan_count_q <= '0;
      markers_q <= '0;
    end else begin
      if (scan) begin
        scan_count_q <= scan_count_q + 5'd1;
      end
      markers_q <= markers_q + {4'd0, scan_mark} - {4'd0, read_mark};
    end
  end

  assign marker_held = markers_q != '0;

  // FULL DROP COUNT
  // The count moves by one Gray step per rx_clk cycle at most, and the core clock is faster,
  // so every change seen here is exactly one drop. The extra stage serves lane_flush as above.
  logic [7:0] drop_gray_core;
  logic [7:0] drop_gray_q;
  logic [7:0] drop_seen_q;
  logic       drop_full_q;

  hdb_synchronizer #(
    .WIDTH (8)
  ) u_drop_count_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (drop_full_gray),
    .q     (drop_gray_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_gray_q <= '0;
      drop_seen_q <= '0;
      drop_full_q <= 1'b0;
    end else if (lane_flush) begin
      drop_gray_q <= '0;
      drop_seen_q <= '0;
      drop_full_q <= 1'b0;
    end else begin
      drop_gray_q <= drop_gray_core;
      drop_seen_q <= drop_gray_q;
      drop_full_q <= drop_gray_q != drop_seen_q;
    end
  end

  assign drop_full = drop_full_q;

endmodule
