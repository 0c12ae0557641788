// Insert unit: queues hits for the four bank pipelines and writes their overflow pool entries.
module hdb_insert
  import hdb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [1:0]                 partition_index,

  // TOKENS FROM THE DESKEW BUFFER
  input  logic                       in_valid,
  input  logic                       in_boundary,
  input  logic [EPOCH_W-1:0]         in_epoch,
  input  logic [HIT_W-1:0]           in_hit,

  // FILL CONTROL
  input  logic                       closed_busy,   // a lookup port holds a request of a closed epoch
  output logic                       ts_filled,
  output logic                       sweep_done,

  // BUCKET BANKS
  output logic [BANKS-1:0]           bank_req,
  output logic [BANKS-1:0]           bank_write,
  output logic [BANKS*BUCKET_AW-1:0] bank_addr,
  output logic [BANKS*BUCKET_W-1:0]  bank_wdata,
  input  logic [BANKS-1:0]           bank_grant,
  input  logic [BANKS*BUCKET_W-1:0]  bank_rdata,

  // POOL
  output logic                       pool_req,
  output logic [POOL_AW-1:0]         pool_addr,
  output logic [POOL_W-1:0]          pool_wdata,
  input  logic                       pool_grant,

  // STATUS
  output logic [6:0]                 queue_level,
  output logic                       drop_queue,
  output logic [2:0]                 inserted_count,
  output logic [2:0]                 drop_pool_count
);

  localparam int QUEUE_DEPTH = 64;
  localparam int BOUNDARY_DEPTH = 4;

  // INSERT QUEUE
  logic [HIT_W-1:0] queue_entry [QUEUE_DEPTH];
  logic [6:0]       queue_write_q;
  logic [6:0]       queue_read_q;
  logic [6:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;
  logic             hit_in;

  assign hit_in = in_valid & ~in_boundary;
  assign queue_count = queue_write_q - queue_read_q;
  assign queue_push = hit_in & (queue_count != 7'(QUEUE_DEPTH));

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue_entry
    logic             entry_clk;
    logic [HIT_W-1:0] entry_q;

    hdb_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push & (queue_write_q[5:0] == 6'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_hit;
    end

    assign queue_entry[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 7'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 7'd1;
      end
    end
  end

  // BOUNDARY QUEUE
  // A boundary keeps the queue position of the first hit behind it, so hits use all 64 entries.
  logic [EPOCH_W-1:0] boundary_epoch_q [BOUNDARY_DEPTH];
  logic [6:0]         boundary_position_q [BOUNDARY_DEPTH];
  logic [1:0]         boundary_head_q;
  logic [2:0]         boundary_count_q;
  logic [1:0]         boundary_tail;
  logic               boundary_in;
  logic               boundary_pop;
  logic               boundary_next;                // the next token is a boundary

  assign boundary_tail = boundary_head_q + boundary_count_q[1:0];
  assign boundary_in = in_valid & in_boundary & (boundary_count_q != 3'(BOUNDARY_DEPTH));
  assign boundary_next = (boundary_count_q != '0) & (boundary_position_q[boundary_head_q] == queue_read_q);

  always_ff @(posedge clk) begin
    if (boundary_in) begin
      boundary_epoch_q[boundary_tail] <= in_epoch;
      boundary_position_q[boundary_tail] <= queue_write_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_head_q <= '0;
      boundary_count_q <= '0;
    end else begin
      boundary_head_q <= boundary_head_q + 2'(boundary_pop);
      boundary_count_q <= boundary_count_q + 3'(boundary_in) - 3'(boundary_pop);
    end
  end

  // DISPATCH
  // The next token waits in the head register for room in its bank's queue, so a busy bank
  // holds back the others only once its own queue is full. A boundary enters every bank at
  // once, and each bank starts its part of the new fill on its own.
  logic             head_valid_q;
  logic             head_boundary_q;
  logic [HIT_W-1:0] head_data_q;
  logic [1:0]       head_bank_q;
  logic             head_moves;
  logic             head_load;
  logic [HIT_W-1:0] queue_hit;
  logic [BANKS-1:0] bank_full;
  logic [BANKS-1:0] bank_push;
  logic [BANKS-1:0] boundary_full;
  logic             boundary_push;

  assign queue_hit = queue_entry[queue_read_q[5:0]];
  assign head_moves = head_valid_q & (head_boundary_q ? ~|boundary_full : ~bank_full[head_bank_q]);
  assign head_load = ~head_valid_q | head_moves;
  assign boundary_pop = head_load & boundary_next;
  assign queue_pop = head_load & ~boundary_next & (queue_count != '0);
  assign boundary_push = head_moves & head_boundary_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= boundary_pop | queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary_pop) begin
      head_boundary_q <= 1'b1;
      head_data_q <= HIT_W'(boundary_epoch_q[boundary_head_q]);
    end else if (queue_pop) begin
      head_boundary_q <= 1'b0;
      head_data_q <= queue_hit;
      head_bank_q <= hash_bank(hit_layer(queue_hit), queue_hit[18:14]);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_push
    assign bank_push[b] = head_moves & ~head_boundary_q & (head_bank_q == 2'(b));
  end

  // FILL ORDER
  // Banks may be one fill apart, never two, so that the pool half of the fill before last is
  // free when the first bank starts a fill.
  logic [1:0]         fill_sequence [BANKS];
  logic [EPOCH_W-1:0] fill_epoch [BANKS];
  logic [BANKS-1:0]   pass_enable;
  logic [BANKS-1:0]   bank_passed;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pass_enable[b] = 1'b1;
      for (int c = 0; c < BANKS; c++) begin
        if (fill_sequence[c] == fill_sequence[b] - 2'd1) begin
          pass_enable[b] = 1'b0;
        end
      end
    end
  end

  // POOL ALLOCATION
  // Entries of a half are handed out in order from index 0 in each fill. Merges of several
  // banks in one cycle take consecutive entries in bank order. Each half has its own
  // allocator, restarted when the first bank starts a fill in that half. The free count is
  // kept up to four, so that a merge learns at once whether its entry exists.
  logic [BANKS-1:0] chain_request;
  logic [BANKS-1:0] fill_half;
  logic [7:0]       pool_next_q [2];              // next index, 128 when the half is used up
  logic [2:0]       pool_room_q [2];              // free entries, at most 4
  logic [1:0]       pool_offset [BANKS];
  logic [BANKS-1:0] pool_available;
  logic [6:0]       pool_index [BANKS];
  logic [2:0]       pool_used [2];
  logic [7:0]       pool_after [2];
  logic [1:0]       restart;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_half[b] = fill_epoch[b][0];
    end
    for (int b = 0; b < BANKS; b++) begin
      pool_offset[b] = '0;
      for (int c = 0; c < b; c++) begin
        pool_offset[b] = pool_offset[b] + {1'b0, chain_request[c] & (fill_half[c] == fill_half[b])};
      end
      pool_available[b] = {1'b0, pool_offset[b]} < pool_room_q[fill_half[b]];
      pool_index[b] = pool_next_q[fill_half[b]][6:0] + 7'(pool_offset[b]);
    end
    for (int h = 0; h < 2; h++) begin
      pool_used[h] = '0;
      for (int b = 0; b < BANKS; b++) begin
        pool_used[h] = pool_used[h] + {2'b00, chain_request[b] & pool_available[b] & (fill_half[b] == 1'(h))};
      end
      pool_after[h] = pool_next_q[h] + 8'(pool_used[h]);
    end
  end

  // A bank that passes a boundary is the first in the new fill when no bank is there yet.
  logic [EPOCH_W-1:0] passed_epoch [BANKS];
  logic               first;

  always_comb begin
    restart = '0;
    for (int b = 0; b < BANKS; b++) begin
      first = bank_passed[b];
      for (int c = 0; c < BANKS; c++) begin
        if (fill_sequence[c] == fill_sequence[b] + 2'd1) begin
          first = 1'b0;
        end
      end
      if (first) begin
        restart[passed_epoch[b][0]] = 1'b1;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_allocator
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pool_next_q[h] <= '0;
        pool_room_q[h] <= 3'd4;
      end else if (restart[h]) begin
        pool_next_q[h] <= '0;
        pool_room_q[h] <= 3'd4;
      end else begin
        pool_next_q[h] <= pool_after[h];
        pool_room_q[h] <= (pool_after[h] > 8'd124) ? 3'(8'd128 - pool_after[h]) : 3'd4;
      end
    end
  end

  // CLOSED LOOKUPS
  // A boundary reaches a bank no earlier than five cycles after its release, and the ports
  // show a request of the newly closed epoch in closed_busy two cycles after the release, so
  // this registered copy is current when a bank starts to wait on it.
  logic closed_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_busy_q <= 1'b0;
    end else begin
      closed_busy_q <= closed_busy;
    end
  end

  // BANK PIPELINES
  logic [BANKS-1:0]   bank_swept;
  logic [BANKS-1:0]   bank_inserted;
  logic [BANKS-1:0]   bank_dropped;
  logic [BANKS-1:0]   pool_valid;
  logic [BANKS-1:0]   pool_pop;
  logic [6:0]         pool_entry_index [BANKS];
  logic [HIT_W-1:0]   pool_entry_hit [BANKS];
  logic [7:0]         pool_entry_next [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    hdb_insert_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .partition_index  (partition_index),
      .closed_busy      (closed_busy_q),
      .push             (bank_push[b]),
      .push_hit         (head_data_q),
      .queue_full       (bank_full[b]),
      .boundary_push    (boundary_push),
      .boundary_epoch   (head_data_q[EPOCH_W-1:0]),
      .boundary_full    (boundary_full[b]),
      .pass_enable      (pass_enable[b]),
      .passed           (bank_passed[b]),
      .passed_epoch     (passed_epoch[b]),
      .fill_sequence    (fill_sequence[b]),
      .fill_epoch       (fill_epoch[b]),
      .swept            (bank_swept[b]),
      .bank_req         (bank_req[b]),
      .bank_write       (bank_write[b]),
      .bank_addr        (bank_addr[b*BUCKET_AW +: BUCKET_AW]),
      .bank_wdata       (bank_wdata[b*BUCKET_W +: BUCKET_W]),
      .bank_grant       (bank_grant[b]),
      .bank_rdata       (bank_rdata[b*BUCKET_W +: BUCKET_W]),
      .chain_request    (chain_request[b]),
      .pool_index       (pool_index[b]),
      .pool_available   (pool_available[b]),
      .pool_valid       (pool_valid[b]),
      .pool_entry_index (pool_entry_index[b]),
      .pool_entry_hit   (pool_entry_hit[b]),
      .pool_entry_next  (pool_entry_next[b]),
      .pool_pop         (pool_pop[b]),
      .inserted         (bank_inserted[b]),
      .dropped          (bank_dropped[b])
    );
  end

  // POOL WRITES
  // One write register serves the four banks' pool queues in round robin. A bank empties its
  // pool queue before it passes a boundary, so an entry belongs to the bank's current fill.
  logic               pool_req_q;
  logic [1:0]         pool_sequence_q;              // fill of the entry in the register
  logic [BANKS-1:0]   pool_mask_q;
  logic [BANKS-1:0]   pool_masked;
  logic [BANKS-1:0]   pool_pick;
  logic               pool_load;
  logic [6:0]         pick_index;
  logic [HIT_W-1:0]   pick_hit;
  logic [7:0]         pick_next;
  logic [EPOCH_W-1:0] pick_epoch;
  logic [1:0]         pick_sequence;

  assign pool_load = ~pool_req_q | pool_grant;
  assign pool_masked = pool_valid & pool_mask_q;
  assign pool_pick = (|pool_masked) ? (pool_masked & ~(pool_masked - 4'd1))
                                    : (pool_valid & ~(pool_valid - 4'd1));
  assign pool_pop = pool_load ? pool_pick : '0;

  always_comb begin
    pick_index = '0;
    pick_hit = '0;
    pick_next = '0;
    pick_epoch = '0;
    pick_sequence = '0;
    for (int b = 0; b < BANKS; b++) begin
      pick_index = pick_index | (pool_entry_index[b] & {7{pool_pick[b]}});
      pick_hit = pick_hit | (pool_entry_hit[b] & {HIT_W{pool_pick[b]}});
      pick_next = pick_next | (pool_entry_next[b] & {8{pool_pick[b]}});
      pick_epoch = pick_epoch | (fill_epoch[b] & {EPOCH_W{pool_pick[b]}});
      pick_sequence = pick_sequence | (fill_sequence[b] & {2{pool_pick[b]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_req_q <= 1'b0;
      pool_mask_q <= '0;
    end else if (pool_load) begin
      pool_req_q <= |pool_valid;
      if (|pool_valid) begin
        pool_mask_q <= ~(pool_pick | (pool_pick - 4'd1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pool_load & (|pool_valid)) begin
      pool_addr <= {pick_epoch[0], pick_index};
      pool_wdata <= {{(POOL_W-HIT_W-8-EPOCH_W){1'b0}}, pick_hit, pick_next, pick_epoch};
      pool_sequence_q <= pick_sequence;
    end
  end

  assign pool_req = pool_req_q;

  // FILL COMPLETION
  // A fill is complete when every bank has passed its closing boundary and the pool write
  // register holds no entry of it.
  logic [1:0]       filled_sequence_q;              // fills reported, modulo 4
  logic [BANKS-1:0] bank_ahead;
  logic             filled;
  logic             filled_q;
  logic             sweep_done_q;

  for (genvar b = 0; b < BANKS; b++) begin : gen_ahead
    assign bank_ahead[b] = fill_sequence[b] != filled_sequence_q;
  end

  assign filled = (&bank_ahead) & ~(pool_req_q & (pool_sequence_q == filled_sequence_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled_sequence_q <= '0;
      filled_q <= 1'b0;
      sweep_done_q <= 1'b0;
    end else begin
      filled_q <= filled;
      sweep_done_q <= &bank_swept;
      if (filled) begin
        filled_sequence_q <= filled_sequence_q + 2'd1;
      end
    end
  end

  assign ts_filled = filled_q;
  assign sweep_done = sweep_done_q;

  // STATUS
  logic       drop_queue_q;
  logic [2:0] inserted_count_q;
  logic [2:0] drop_pool_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_queue_q <= 1'b0;
      inserted_count_q <= '0;
      drop_pool_count_q <= '0;
    end else begin
      drop_queue_q <= hit_in & ~queue_push;
      inserted_count_q <= 3'($countones(bank_inserted));
      drop_pool_count_q <= 3'($countones(bank_dropped));
    end
  end

  assign queue_level = queue_count;
  assign drop_queue = drop_queue_q;
  assign inserted_count = inserted_count_q;
  assign drop_pool_count = drop_pool_count_q;

endmodule
