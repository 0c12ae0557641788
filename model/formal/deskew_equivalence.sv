// Deskew buffer before and after its registered late flag, on the same inputs, for a proof.
module deskew_equivalence
  import hdb_pkg::*;
#(
  parameter bit TEST_MODE_FREE = 1'b0,
  parameter bit STATE_CHECKS = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         partition_index,
  input  logic               enable,
  input  logic               test_mode_free,
  input  logic [HIT_W:0]     rd_word,
  input  logic               rd_empty,
  input  logic               out_ready,
  input  logic               ts_release,
  input  logic [TS_W-1:0]    ts_release_number,
  input  logic [EPOCH_W-1:0] ts_release_epoch
);

  logic test_mode;

  assign test_mode = TEST_MODE_FREE & test_mode_free;

  // BOTH VERSIONS
  logic               reference_rd_en;
  logic               reference_arrived;
  logic [TS_W-1:0]    reference_arrived_number;
  logic               reference_out_valid;
  logic               reference_out_boundary;
  logic [EPOCH_W-1:0] reference_out_epoch;
  logic [HIT_W-1:0]   reference_out_hit;
  logic               reference_drop_range;
  logic               reference_drop_no_timeslice;
  logic               reference_late_marker;

  logic               design_rd_en;
  logic               design_arrived;
  logic [TS_W-1:0]    design_arrived_number;
  logic               design_out_valid;
  logic               design_out_boundary;
  logic [EPOCH_W-1:0] design_out_epoch;
  logic [HIT_W-1:0]   design_out_hit;
  logic               design_drop_range;
  logic               design_drop_no_timeslice;
  logic               design_late_marker;

  hdb_deskew_reference u_reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_index   (partition_index),
    .enable            (enable),
    .test_mode         (test_mode),
    .rd_word           (rd_word),
    .rd_empty          (rd_empty),
    .rd_en             (reference_rd_en),
    .ts_arrived        (reference_arrived),
    .ts_arrived_number (reference_arrived_number),
    .ts_release        (ts_release),
    .ts_release_number (ts_release_number),
    .ts_release_epoch  (ts_release_epoch),
    .out_valid         (reference_out_valid),
    .out_ready         (out_ready),
    .out_boundary      (reference_out_boundary),
    .out_epoch         (reference_out_epoch),
    .out_hit           (reference_out_hit),
    .drop_range        (reference_drop_range),
    .drop_no_timeslice (reference_drop_no_timeslice),
    .late_marker       (reference_late_marker)
  );

  hdb_deskew u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_index   (partition_index),
    .enable            (enable),
    .test_mode         (test_mode),
    .rd_word           (rd_word),
    .rd_empty          (rd_empty),
    .rd_en             (design_rd_en),
    .ts_arrived        (design_arrived),
    .ts_arrived_number (design_arrived_number),
    .ts_release        (ts_release),
    .ts_release_number (ts_release_number),
    .ts_release_epoch  (ts_release_epoch),
    .out_valid         (design_out_valid),
    .out_ready         (out_ready),
    .out_boundary      (design_out_boundary),
    .out_epoch         (design_out_epoch),
    .out_hit           (design_out_hit),
    .drop_range        (design_drop_range),
    .drop_no_timeslice (design_drop_no_timeslice),
    .late_marker       (design_late_marker)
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
    end
  end

  // LATE FLAG
  // The registered flag must equal the old comparison made on the design's own registers, in every
  // step from the first reset on, whether or not a marker is at the head.
  logic late_before;

  assign late_before = u_design.released_q & (u_design.head_number == u_design.last_number_q);

  always_comb begin
    if (STATE_CHECKS) begin
      assert (u_design.late == late_before);
    end
  end

  // ARRIVAL NUMBER
  // The number leaves a register loaded in the arrival cycle. The marker stays at the head while it
  // waits, so the register equals the head's number in the cycle of the pulse.
  always_comb begin
    if (STATE_CHECKS) begin
      assert (!u_design.arrived_q || u_design.arrived_number_q == u_design.head_number);
    end
  end

  // STATE
  // Every register that both versions have holds the same value, which makes the output checks
  // below inductive.
  always_comb begin
    if (STATE_CHECKS) begin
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
      assert (u_design.out_valid_q == u_reference.out_valid_q);
      assert (u_design.out_boundary_q == u_reference.out_boundary_q);
      assert (u_design.out_data_q == u_reference.out_data_q);
      assert (u_design.arrived_q == u_reference.arrived_q);
      assert (u_design.drop_range_q == u_reference.drop_range_q);
      assert (u_design.drop_no_timeslice_q == u_reference.drop_no_timeslice_q);
      assert (u_design.late_marker_q == u_reference.late_marker_q);
    end
  end

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : gen_entry_state
    always_comb begin
      if (STATE_CHECKS) begin
        assert (u_design.gen_entry[i].word_q == u_reference.gen_entry[i].word_q);
      end
    end
  end

  // CASES REACHED
  // Each case must be reachable, or the proof says little: a late marker counted after a release, a
  // marker loaded into the head in the cycle of the release that makes it late, the late flag on a
  // marker in PASS and in DROP, and an arrival while a release waits.
  logic head_load;

  assign head_load = u_design.head_free & u_design.store_filled;

  always_comb begin
    cover (u_design.late_marker_q & u_design.released_q);
    cover (head_load & u_design.store_word[HIT_W] & ts_release & (u_design.store_word[TS_W-1:0] == ts_release_number));
    cover (u_design.late_q & u_design.head_valid_q & u_design.head_mark & (u_design.state_q == 2'd1));  // PASS
    cover (u_design.late_q & u_design.head_valid_q & u_design.head_mark & (u_design.state_q == 2'd0));  // DROP
    cover (u_design.arrived_q & u_design.release_q);
  end

  // OUTPUTS
  // Hit and epoch data count only while valid. The arrival number counts only with its pulse, the
  // only cycle in which the timeslice control takes it.
  always_comb begin
    assert (design_rd_en == reference_rd_en);
    assert (design_arrived == reference_arrived);
    assert (!design_arrived || design_arrived_number == reference_arrived_number);
    assert (design_out_valid == reference_out_valid);
    assert (!design_out_valid || design_out_boundary == reference_out_boundary);
    assert (!(design_out_valid && design_out_boundary) || design_out_epoch == reference_out_epoch);
    assert (!(design_out_valid && !design_out_boundary) || design_out_hit == reference_out_hit);
    assert (design_drop_range == reference_drop_range);
    assert (design_drop_no_timeslice == reference_drop_no_timeslice);
    assert (design_late_marker == reference_late_marker);
  end

endmodule
