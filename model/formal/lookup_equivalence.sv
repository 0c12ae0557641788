// Lookup port before and after its bucket read mux takes a one-hot bank select, its window compare
// takes the window's ends from the entry, and its pool request is chosen by the head's finish last,
// on the same inputs, for a proof. Every output is equal in every cycle.
module lookup_equivalence
  import hdb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                partition_index,
  input  logic                      credits_enable,
  input  logic [EPOCH_W-1:0]        open_epoch,
  input  logic                      req_valid,
  input  logic [REQ_W-1:0]          req_data,
  input  logic                      bank_grant,
  input  logic [BANKS*BUCKET_W-1:0] bank_rdata,
  input  logic                      pool_grant,
  input  logic [POOL_W-1:0]         pool_rdata
);

  localparam int ENTRIES = PORT_CREDITS;

  // BOTH VERSIONS
  logic                 reference_req_credit,     design_req_credit;
  logic                 reference_res_valid,      design_res_valid;
  logic [RES_W-1:0]     reference_res_data,       design_res_data;
  logic                 reference_bank_req,       design_bank_req;
  logic [1:0]           reference_bank_sel,       design_bank_sel;
  logic [BUCKET_AW-1:0] reference_bank_addr,      design_bank_addr;
  logic                 reference_pool_req,       design_pool_req;
  logic [POOL_AW-1:0]   reference_pool_addr,      design_pool_addr;
  logic                 reference_closed_busy,    design_closed_busy;
  logic                 reference_lookup_taken,   design_lookup_taken;
  logic                 reference_lookup_retired, design_lookup_retired;

  hdb_lookup_port_reference u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_index (partition_index),
    .credits_enable  (credits_enable),
    .open_epoch      (open_epoch),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (reference_req_credit),
    .res_valid       (reference_res_valid),
    .res_data        (reference_res_data),
    .bank_req        (reference_bank_req),
    .bank_sel        (reference_bank_sel),
    .bank_addr       (reference_bank_addr),
    .bank_grant      (bank_grant),
    .bank_rdata      (bank_rdata),
    .pool_req        (reference_pool_req),
    .pool_addr       (reference_pool_addr),
    .pool_grant      (pool_grant),
    .pool_rdata      (pool_rdata),
    .closed_busy     (reference_closed_busy),
    .lookup_taken    (reference_lookup_taken),
    .lookup_retired  (reference_lookup_retired)
  );

  hdb_lookup_port u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_index (partition_index),
    .credits_enable  (credits_enable),
    .open_epoch      (open_epoch),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (design_req_credit),
    .res_valid       (design_res_valid),
    .res_data        (design_res_data),
    .bank_req        (design_bank_req),
    .bank_sel        (design_bank_sel),
    .bank_addr       (design_bank_addr),
    .bank_grant      (bank_grant),
    .bank_rdata      (bank_rdata),
    .pool_req        (design_pool_req),
    .pool_addr       (design_pool_addr),
    .pool_grant      (pool_grant),
    .pool_rdata      (pool_rdata),
    .closed_busy     (design_closed_busy),
    .lookup_taken    (design_lookup_taken),
    .lookup_retired  (design_lookup_retired)
  );

  // POWER-UP STATE
  // Every register of the port has a reset, and both versions start in it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // STATE
  // Every register holds the same value in both, and the one-hot select names the bank of the old
  // one, which makes the output checks below inductive.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    always_comb begin
      assert (u_design.entry_q[i] == u_reference.entry_q[i]);
    end
  end

  always_comb begin
    assert (u_design.write_pointer_q == u_reference.write_pointer_q);
    assert (u_design.taken_q == u_reference.taken_q);
    assert (u_design.head_pointer_q == u_reference.head_pointer_q);
    assert (u_design.head_state_q == u_reference.head_state_q);
    assert (u_design.issue_pointer_q == u_reference.issue_pointer_q);
    assert (u_design.bank_valid_q == u_reference.bank_valid_q);
    assert (u_design.bank_pointer_q == u_reference.bank_pointer_q);
    assert (u_design.bank_sel_q == u_reference.bank_sel_q);
    assert (u_design.bank_addr_q == u_reference.bank_addr_q);
    assert (u_design.wait_valid_q == u_reference.wait_valid_q);
    assert (u_design.wait_pointer_q == u_reference.wait_pointer_q);
    assert (u_design.wait_bank_q == u_reference.wait_bank_q);
    assert (u_design.here_valid_q == u_reference.here_valid_q);
    assert (u_design.here_pointer_q == u_reference.here_pointer_q);
    assert (u_design.here_select_q == BANKS'(1) << u_reference.here_bank_q);
    assert (u_design.pool_req_q == u_reference.pool_req_q);
    assert (u_design.pool_half_q == u_reference.pool_half_q);
    assert (u_design.pool_source_q == u_reference.pool_source_q);
    assert (u_design.pool_pointer_q == u_reference.pool_pointer_q);
    assert (u_design.pool_wait_q == u_reference.pool_wait_q);
    assert (u_design.pool_here_q == u_reference.pool_here_q);
    assert (u_design.hold_last_q == u_reference.hold_last_q);
    assert (u_design.hold_offset_q == u_reference.hold_offset_q);
    assert (u_design.depth_q == u_reference.depth_q);
    assert (u_design.result_valid_q == u_reference.result_valid_q);
    assert (u_design.result_index_q == u_reference.result_index_q);
    assert (u_design.result_found_q == u_reference.result_found_q);
    assert (u_design.result_last_q == u_reference.result_last_q);
    assert (u_design.result_retired_q == u_reference.result_retired_q);
    assert (u_design.result_source_q == u_reference.result_source_q);
    assert (u_design.result_offset_q == u_reference.result_offset_q);
    assert (u_design.initial_credits_q == u_reference.initial_credits_q);
    assert (u_design.req_credit_q == u_reference.req_credit_q);
    assert (u_design.lookup_retired_q == u_reference.lookup_retired_q);
    assert (u_design.closed_held_q == u_reference.closed_held_q);
    assert (u_design.closed_busy_q == u_reference.closed_busy_q);
  end

  // CASES REACHED
  // Each case must be reachable, or the proof says little: a bucket from the last bank with a hit in
  // the window at both ends of its drift range, a finishing head whose successor's bucket is in the
  // macro, and a hit found in a chain walk.
  always_comb begin
    cover (u_design.bucket_arrival && u_design.here_select_q[BANKS-1] && u_design.first_in_window
           && u_design.first_hit[9:0] == u_design.head_window.drift_start);
    cover (u_design.bucket_arrival && u_design.second_in_window
           && {1'b0, u_design.slot_second[9:0]} == u_design.window_drift_end
           && u_design.head_window.drift_width != '0);
    cover (u_design.finish && u_design.first_read_next && u_design.pool_req_finish);
    cover (u_design.walking && u_design.pool_here_q && u_design.first_in_window);
  end

  // OUTPUTS
  always_comb begin
    assert (design_req_credit == reference_req_credit);
    assert (design_res_valid == reference_res_valid);
    assert (design_res_data == reference_res_data);
    assert (design_bank_req == reference_bank_req);
    assert (design_bank_sel == reference_bank_sel);
    assert (design_bank_addr == reference_bank_addr);
    assert (design_pool_req == reference_pool_req);
    assert (design_pool_addr == reference_pool_addr);
    assert (design_closed_busy == reference_closed_busy);
    assert (design_lookup_taken == reference_lookup_taken);
    assert (design_lookup_retired == reference_lookup_retired);
  end

endmodule
