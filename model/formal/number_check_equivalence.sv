// Deskew buffer before and after its number check of markers reported without a number, on the same
// inputs, for a proof. The check may only add unnumbered pulses without an arrival.
module number_check_equivalence
  import hdb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         partition_index,
  input  logic               enable,
  input  logic [HIT_W:0]     rd_word,
  input  logic               rd_empty,
  input  logic               rd_marker_held,
  input  logic               out_ready,
  input  logic               ts_release,
  input  logic [TS_W-1:0]    ts_release_number,
  input  logic [EPOCH_W-1:0] ts_release_epoch
);

  // BOTH VERSIONS
  logic               reference_rd_en,            design_rd_en;
  logic               reference_arrived,          design_arrived;
  logic               reference_unnumbered,       design_unnumbered;
  logic [TS_W-1:0]    reference_arrived_number,   design_arrived_number;
  logic               reference_out_valid,        design_out_valid;
  logic               reference_out_boundary,     design_out_boundary;
  logic [EPOCH_W-1:0] reference_out_epoch,        design_out_epoch;
  logic [HIT_W-1:0]   reference_out_hit,          design_out_hit;
  logic               reference_drop_range,       design_drop_range;
  logic               reference_drop_no_timeslice, design_drop_no_timeslice;
  logic               reference_late_marker,      design_late_marker;
  logic               reference_backlog,          design_backlog;

  hdb_deskew_reference u_reference (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .partition_index       (partition_index),
    .enable                (enable),
    .test_mode             (1'b0),
    .rd_word               (rd_word),
    .rd_empty              (rd_empty),
    .rd_en                 (reference_rd_en),
    .rd_marker_held        (rd_marker_held),
    .ts_arrived            (reference_arrived),
    .ts_arrived_unnumbered (reference_unnumbered),
    .ts_arrived_number     (reference_arrived_number),
    .ts_release            (ts_release),
    .ts_release_number     (ts_release_number),
    .ts_release_epoch      (ts_release_epoch),
    .out_valid             (reference_out_valid),
    .out_ready             (out_ready),
    .out_boundary          (reference_out_boundary),
    .out_epoch             (reference_out_epoch),
    .out_hit               (reference_out_hit),
    .drop_range            (reference_drop_range),
    .drop_no_timeslice     (reference_drop_no_timeslice),
    .late_marker           (reference_late_marker),
    .backlog               (reference_backlog)
  );

  hdb_deskew u_design (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .partition_index       (partition_index),
    .enable                (enable),
    .test_mode             (1'b0),
    .rd_word               (rd_word),
    .rd_empty              (rd_empty),
    .rd_en                 (design_rd_en),
    .rd_marker_held        (rd_marker_held),
    .ts_arrived            (design_arrived),
    .ts_arrived_unnumbered (design_unnumbered),
    .ts_arrived_number     (design_arrived_number),
    .ts_release            (ts_release),
    .ts_release_number     (ts_release_number),
    .ts_release_epoch      (ts_release_epoch),
    .out_valid             (design_out_valid),
    .out_ready             (out_ready),
    .out_boundary          (design_out_boundary),
    .out_epoch             (design_out_epoch),
    .out_hit               (design_out_hit),
    .drop_range            (design_drop_range),
    .drop_no_timeslice     (design_drop_no_timeslice),
    .late_marker           (design_late_marker),
    .backlog               (design_backlog)
  );

  // POWER-UP STATE
  // Both versions start in reset, from the same unknown contents of their flops without reset.
  localparam int STORE_DEPTH = 11;                  // entries behind the head register

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_design.head_q == u_reference.head_q);
      assume (u_design.release_epoch_q == u_reference.release_epoch_q);
      assume (u_design.out_data_q == u_reference.out_data_q);
    end
  end

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : gen_entry
    always_comb begin
      if (!started) begin
        assume (u_design.gen_entry[i].word_q == u_reference.gen_entry[i].word_q);
      end
      assert (u_design.gen_entry[i].word_q == u_reference.gen_entry[i].word_q);
    end
  end

  // The partition's clearing sweep ends once after each reset, and enable then stays high.
  logic enabled_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q <= 1'b0;
    end else if (enable) begin
      enabled_q <= 1'b1;
    end
  end

  always_comb begin
    assume (!enabled_q || enable);
  end

  // STATE
  // Every register of the buffer before the check holds the same value in both, and the unnumbered flag
  // differs only by pulses without an arrival, which makes the output checks below inductive. A check
  // waits or fires only while its marker is armed in the buffer, so no arrival can meet its pulse.
  always_comb begin
    assert (u_design.release_count_q == u_reference.release_count_q);
    assert (u_design.release_epoch_q == u_reference.release_epoch_q);
    assert (u_design.write_index_q == u_reference.write_index_q);
    assert (u_design.read_select_q == u_reference.read_select_q);
    assert (u_design.count_q == u_reference.count_q);
    assert (u_design.head_valid_q == u_reference.head_valid_q);
    assert (u_design.head_q == u_reference.head_q);
    assert (u_design.state_q == u_reference.state_q);
    assert (u_design.released_q == u_reference.released_q);
    assert (u_design.last_number_q == u_reference.last_number_q);
    assert (u_design.markers_q == u_reference.markers_q);
    assert (u_design.armed_q == u_reference.armed_q);
    assert (u_design.reported_q == u_reference.reported_q);
    assert (u_design.late_q == u_reference.late_q);
    assert (u_design.out_valid_q == u_reference.out_valid_q);
    assert (u_design.out_boundary_q == u_reference.out_boundary_q);
    assert (u_design.out_data_q == u_reference.out_data_q);
    assert (u_design.arrived_q == u_reference.arrived_q);
    assert (u_design.arrived_number_q == u_reference.arrived_number_q);
    assert (!u_reference.unnumbered_q || u_design.unnumbered_q);
    assert (!u_design.arrived_q || u_design.unnumbered_q == u_reference.unnumbered_q);
    assert (u_design.drop_range_q == u_reference.drop_range_q);
    assert (u_design.drop_no_timeslice_q == u_reference.drop_no_timeslice_q);
    assert (u_design.late_marker_q == u_reference.late_marker_q);
    assert (!(u_design.head_valid_q && u_design.head_mark) || u_design.markers_q != '0);
    assert (!u_design.check_waiting_q || (u_design.armed_q && u_design.markers_q != '0 && !u_design.release_q));
    assert (!u_design.check_ready_q || (u_design.armed_q && u_design.markers_q != '0));
    assert (!u_design.armed_q || enabled_q);
    assert (u_design.state_q != 2'd3);
  end

  // The marker count is the number of marked words in the head and the store. With the store's
  // pointers, these are the design's own invariants that make the statement above inductive.
  logic [3:0] read_index;
  logic [3:0] store_count;
  logic [3:0] marked;

  always_comb begin
    read_index = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (u_design.read_select_q[i]) begin
        read_index = 4'(i);
      end
    end
    store_count = u_design.count_q - {3'd0, u_design.head_valid_q};
    marked = {3'd0, u_design.head_valid_q & u_design.head_mark};
    for (int k = 0; k < STORE_DEPTH; k++) begin
      if (4'(k) < store_count) begin
        marked = marked + {3'd0, u_design.entry_q[(int'(read_index) + k) % STORE_DEPTH][HIT_W]};
      end
    end
    assert (u_design.read_select_q != '0 && (u_design.read_select_q & (u_design.read_select_q - 1'b1)) == '0);
    assert (u_design.count_q <= 4'd12);
    assert (u_design.count_q >= {3'd0, u_design.head_valid_q});
    assert (store_count <= 4'(STORE_DEPTH));
    assert (u_design.write_index_q == 4'((int'(read_index) + int'(store_count)) % STORE_DEPTH));
    assert (u_design.markers_q == marked);
  end

  // CASES REACHED
  // A mismatch found with the release waiting, in the entry cycle and after it, and a check that finds
  // the numbers equal.
  logic claimed_q;                                 // a reported marker entered in the last cycle
  logic waited_q;                                  // a check waited in the last cycle

  always_ff @(posedge clk) begin
    claimed_q <= u_design.entry_claim;
    waited_q <= u_design.check_waiting_q;
  end

  always_comb begin
    cover (u_design.check_mismatch & claimed_q & (u_design.release_count_q == 2'd1));
    cover (u_design.entry_claim & ts_release & ~u_design.release_q);
    cover (u_design.check_mismatch & waited_q);
    cover (u_design.check_ready_q & ~u_design.check_mismatch);
  end

  // OUTPUTS
  // Hit and epoch data count only while valid, the arrival number only with its pulse.
  always_comb begin
    assert (design_rd_en == reference_rd_en);
    assert (design_arrived == reference_arrived);
    assert (!reference_unnumbered || design_unnumbered);
    assert (!design_arrived || design_unnumbered == reference_unnumbered);
    assert (!design_arrived || design_arrived_number == reference_arrived_number);
    assert (design_out_valid == reference_out_valid);
    assert (!design_out_valid || design_out_boundary == reference_out_boundary);
    assert (!(design_out_valid && design_out_boundary) || design_out_epoch == reference_out_epoch);
    assert (!(design_out_valid && !design_out_boundary) || design_out_hit == reference_out_hit);
    assert (design_drop_range == reference_drop_range);
    assert (design_drop_no_timeslice == reference_drop_no_timeslice);
    assert (design_late_marker == reference_late_marker);
    assert (design_backlog == reference_backlog);
  end

endmodule
