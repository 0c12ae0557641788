// Insert unit: holds queued hits for the four bank pipelines and writes their overflow pool entries.
module hdb_insert
  import hdb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [1:0]                 partition_index,

  // TOKENS FROM THE DESKEW BUFFER
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic                       in_boundary,
  input  logic [EPOCH_W-1:0]         in_epoch,
  input  logic [HIT_W-1:0]           in_hit,

  // FILL CONTROL
  input  logic                       closed_busy,   // a lookup port holds a request of a closed epoch
  output logic                       ts_filled,
  output logic                       sweep_done,

  // ARBITER PRIORITY
  input  logic                       lane_backlog,  // the deskew buffer holds a backlog
  output logic                       urgent,        // the insert side wins every contested cycle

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
  output logic [3:0]                 queue_level,
  output logic                       queue_full,    // a hit waited because the queue was full
  output logic [2:0]                 inserted_count,
  output logic [2:0]                 drop_pool_count
);

  localparam int ENTRIES = 8;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int POOL_ENTRIES = 128;                 // pool entries of a half

  typedef enum logic {
    SWEEP = 1'b0,
    RUN   = 1'b1
  } fill_state_t;

  fill_state_t        state_q;
  logic [EPOCH_W-1:0] fill_epoch_q;                  // epoch of the last fill that every bank has started
  logic               fill_parity_q;
  logic [BANKS-1:0]   bank_parity_q;                 // parity of the fill that each bank inserts

  // INSERT QUEUE
  // Eight entries hold each hit from its arrival until its bucket is merged, or for a chain
  // insert until its pool entry is written. Each bank takes its own hits oldest first, so a busy
  // bank holds up only its own hits. An entry is marked with the parity of its fill, and hits
  // behind a boundary wait until their own bank has started the new fill.
  logic [HIT_W-1:0]   entry_hit [ENTRIES];
  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_taken_q;                 // the bank has loaded its read
  logic [ENTRIES-1:0] entry_pool_q;                  // its pool entry is still to be written
  logic [1:0]         entry_bank [ENTRIES];
  logic [ENTRIES-1:0] entry_of_bank [BANKS];
  logic [ENTRIES-1:0] entry_parity_q;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] push_select;
  logic               hit_push;
  logic               boundary_push;
  logic               boundary_pending_q;
  logic [EPOCH_W-1:0] boundary_epoch_q;
  logic               push_parity;

  assign entry_free = ~entry_valid_q;
  assign push_select = entry_free & ~(entry_free - ENTRIES'(1));
  assign in_ready = in_boundary ? ~boundary_pending_q : (|entry_free);
  assign hit_push = in_valid & ~in_boundary & (|entry_free);
  assign boundary_push = in_valid & in_boundary & ~boundary_pending_q;
  assign push_parity = fill_parity_q ^ boundary_pending_q;

  // Age order: for i < j, older_q[i][j] is set when entry i arrived before entry j.
  logic older_q [ENTRIES][ENTRIES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (hit_push & push_select[j]) begin
          older_q[i][j] <= 1'b1;
        end else if (hit_push & push_select[i]) begin
          older_q[i][j] <= 1'b0;
        end
      end
    end
  end

  function automatic logic older(input int f, input int e);
    return (f < e) ? older_q[f][e] : ~older_q[e][f];
  endfunction

  // POOL ALLOCATION AND MERGES
  logic [BANKS-1:0]   merge;
  logic [ENTRIES-1:0] merge_select [BANKS];        // one-hot entry of the merge
  logic [BANKS-1:0]   chain;
  logic [BANKS-1:0]   keep;
  logic [BANKS-1:0]   replay;
  logic [BANKS-1:0]   bank_inserted;
  logic [BANKS-1:0]   bank_dropped;
  logic [1:0]         pool_offset [BANKS];
  logic [BANKS-1:0]   pool_available;
  logic [6:0]         pool_index [BANKS];
  logic [7:0]         pool_next_q [2];               // next index of each half, 128 when it is used up
  logic [BANKS-1:0]   bank_half;
  logic [2:0]         pool_used [2];
  logic [8:0]         pool_after [2];
  logic [ENTRIES-1:0] entry_done;                    // merged, or its pool entry written
  logic [ENTRIES-1:0] entry_replay;
  logic [ENTRIES-1:0] entry_keep;
  logic [ENTRIES-1:0] entry_taken;
  logic [BANKS-1:0]   pool_valid;                    // the bank's pool write waits
  logic [BANKS-1:0]   pool_done;
  logic [6:0]         pool_entry_index [BANKS];
  logic [7:0]         pool_entry_next [BANKS];

  // Entries of the half are handed out in order from index 0 in each fill. Merges of several
  // banks of one fill in one cycle take consecutive entries in bank order. At a boundary, banks
  // still in the old fill allocate in the old half while the others allocate in the new one.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pool_offset[b] = '0;
      for (int c = 0; c < b; c++) begin
        pool_offset[b] = pool_offset[b] + {1'b0, chain[c] & (bank_half[c] == bank_half[b])};
      end
      pool_available[b] = {1'b0, pool_next_q[bank_half[b]]} + 9'(pool_offset[b]) < 9'(POOL_ENTRIES);
      pool_index[b] = pool_next_q[bank_half[b]][6:0] + 7'(pool_offset[b]);
    end
    for (int h = 0; h < 2; h++) begin
      pool_used[h] = '0;
      for (int b = 0; b < BANKS; b++) begin
        pool_used[h] = pool_used[h] + {2'd0, chain[b] & (bank_half[b] == 1'(h))};
      end
      pool_after[h] = {1'b0, pool_next_q[h]} + 9'(pool_used[h]);
    end
  end

  always_comb begin
    entry_done = '0;
    entry_replay = '0;
    entry_keep = '0;
    for (int b = 0; b < BANKS; b++) begin
      entry_keep = entry_keep | (merge_select[b] & {ENTRIES{keep[b]}});
      entry_done = entry_done | (merge_select[b] & {ENTRIES{merge[b] & ~keep[b] & ~replay[b]}})
                 | (entry_pool_q & entry_of_bank[b] & {ENTRIES{pool_done[b]}});
      entry_replay = entry_replay | (merge_select[b] & {ENTRIES{replay[b]}});
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_bank[e] = hash_bank(hit_layer(entry_hit[e]), entry_hit[e][18:14]);
      for (int b = 0; b < BANKS; b++) begin
        entry_of_bank[b][e] = entry_bank[e] == 2'(b);
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic             hit_clk;
    logic [HIT_W-1:0] hit_q;

    hdb_clock_gate u_hit_gate (
      .clk       (clk),
      .enable    (hit_push & push_select[e]),
      .test_mode (test_mode),
      .gated_clk (hit_clk)
    );

    always_ff @(posedge hit_clk) begin
      hit_q <= in_hit;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid_q[e] <= 1'b0;
        entry_taken_q[e] <= 1'b0;
        entry_pool_q[e] <= 1'b0;
        entry_parity_q[e] <= 1'b0;
      end else begin
        if (entry_keep[e]) begin
          entry_pool_q[e] <= 1'b1;
        end else if (entry_done[e]) begin
          entry_pool_q[e] <= 1'b0;
        end
        if (hit_push & push_select[e]) begin
          entry_valid_q[e] <= 1'b1;
          entry_taken_q[e] <= 1'b0;
          entry_parity_q[e] <= push_parity;
        end else begin
          if (entry_done[e]) begin
            entry_valid_q[e] <= 1'b0;
          end
          if (entry_taken[e]) begin
            entry_taken_q[e] <= 1'b1;
          end else if (entry_replay[e]) begin
            entry_taken_q[e] <= 1'b0;
          end
        end
      end
    end

    assign entry_hit[e] = hit_q;
  end

  // OLDEST HIT OF EACH BANK
  logic [BANKS-1:0]   hit_valid;
  logic [ENTRY_W-1:0] hit_entry [BANKS];
  logic [6:0]         hit_row [BANKS];
  logic [BANKS-1:0]   hit_take;
  logic [HIT_W-1:0]   merge_hit [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_oldest
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] oldest;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        candidate[e] = entry_valid_q[e] & ~entry_taken_q[e] & entry_of_bank[b][e]
                     & (entry_parity_q[e] == bank_parity_q[b]);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        oldest[e] = candidate[e];
        for (int f = 0; f < ENTRIES; f++) begin
          if ((f != e) & candidate[f] & older(f, e)) begin
            oldest[e] = 1'b0;
          end
        end
      end
      hit_entry[b] = '0;
      hit_row[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (oldest[e]) begin
          hit_entry[b] = hit_entry[b] | ENTRY_W'(e);
          hit_row[b] = hit_row[b] | hash_row(hit_layer(entry_hit[e]), entry_hit[e][18:14]);
        end
      end
    end

    assign hit_valid[b] = |candidate;

    always_comb begin
      merge_hit[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        merge_hit[b] = merge_hit[b] | (entry_hit[e] & {HIT_W{merge_select[b][e]}});
      end
    end
  end

  always_comb begin
    entry_taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (hit_take[b] & (hit_entry[b] == ENTRY_W'(e))) begin
          entry_taken[e] = 1'b1;
        end
      end
    end
  end

  // FILL CONTROL
  // Each bank starts the new fill on its own, once its hits, merged word, pool write and scrub of
  // the old fill are done and no lookup port holds a request of the closed epoch, whose half the
  // new fill writes. The two fills use different halves, so the other banks need not wait for a
  // busy one. The boundary passes when every bank has started.
  logic [BANKS-1:0]     bank_idle;
  logic [BANKS-1:0]     bank_clear_done;
  logic [BANKS-1:0]     old_left;                    // hits of the old fill are still queued
  logic [BANKS-1:0]     bank_old;
  logic [BANKS-1:0]     bank_switch;
  logic [BANKS-1:0]     bank_start_q;
  logic [EPOCH_W-1:0]   bank_epoch [BANKS];
  logic [1:0]           bank_window [BANKS];
  logic                 boundary_pop;
  logic                 closed_busy_q;
  logic                 closed_done;
  logic [1:0]           pending_age_q;
  logic [1:0]           fill_count_q [2];            // fills of each half, modulo 4
  logic                 filled_q;

  // A bank that has started the new fill takes the boundary's epoch. The fill count of a half
  // moves on when the boundary is taken, so each bank's scrub window is its half's count less one.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      old_left[b] = |(entry_valid_q & entry_of_bank[b] & ~(entry_parity_q ^ {ENTRIES{fill_parity_q}}));
      bank_epoch[b] = (boundary_pending_q & ~bank_old[b]) ? boundary_epoch_q : fill_epoch_q;
      bank_half[b] = bank_epoch[b][0];
      bank_window[b] = fill_count_q[bank_half[b]] - 2'd1;
    end
  end

  // The registered copy of the ports' flag shows a release three cycles after it, and a boundary
  // arrives at least two cycles after its release, so the flag is read from the third cycle after
  // the boundary arrives.
  assign closed_done = (pending_age_q == 2'd2) & ~closed_busy_q;
  assign bank_old = ~(bank_parity_q ^ {BANKS{fill_parity_q}});
  assign bank_switch = {BANKS{(state_q == RUN) & boundary_pending_q & closed_done}} & bank_old & ~old_left
                     & bank_idle & bank_clear_done;
  assign boundary_pop = boundary_pending_q & ~(|bank_old);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_pending_q <= 1'b0;
      pending_age_q <= '0;
    end else if (boundary_push) begin
      boundary_pending_q <= 1'b1;
      pending_age_q <= '0;
    end else begin
      if (boundary_pop) begin
        boundary_pending_q <= 1'b0;
      end
      if (pending_age_q != 2'd2) begin
        pending_age_q <= pending_age_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (boundary_push) begin
      boundary_epoch_q <= in_epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= SWEEP;
      fill_epoch_q <= '0;
      fill_parity_q <= 1'b0;
      bank_parity_q <= '0;
      bank_start_q <= '0;
      fill_count_q[0] <= '0;
      fill_count_q[1] <= '0;
      filled_q <= 1'b0;
      closed_busy_q <= 1'b0;
    end else begin
      closed_busy_q <= closed_busy;
      filled_q <= boundary_pop;
      bank_start_q <= bank_switch;
      if ((state_q == SWEEP) & (&bank_clear_done) & (&bank_idle)) begin
        state_q <= RUN;
      end
      bank_parity_q <= bank_parity_q ^ bank_switch;
      if (boundary_push) begin
        fill_count_q[in_epoch[0]] <= fill_count_q[in_epoch[0]] + 2'd1;
      end
      if (boundary_pop) begin
        fill_epoch_q <= boundary_epoch_q;
        fill_parity_q <= ~fill_parity_q;
      end
    end
  end

  assign ts_filled = filled_q;
  assign sweep_done = state_q != SWEEP;

  // INSERT PRIORITY
  // While the lane's words pile up or a boundary waits, the insert side takes every contested cycle
  // of the banks and the pool, so that the backlog behind a fill boundary drains instead of growing.
  logic urgent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      urgent_q <= 1'b0;
    end else begin
      urgent_q <= lane_backlog | boundary_pending_q;
    end
  end

  assign urgent = urgent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_next_q[0] <= '0;
      pool_next_q[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (boundary_push & (in_epoch[0] == 1'(h))) begin
          pool_next_q[h] <= '0;
        end else if (pool_after[h] > 9'(POOL_ENTRIES)) begin
          pool_next_q[h] <= 8'(POOL_ENTRIES);
        end else begin
          pool_next_q[h] <= pool_after[h][7:0];
        end
      end
    end
  end

  // BANK PIPELINES
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    hdb_insert_bank #(
      .ENTRIES (ENTRIES)
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .partition_index (partition_index),
      .sweep           (state_q == SWEEP),
      .run             ((state_q == RUN) & ~bank_start_q[b]),
      .fill_start      (bank_start_q[b]),
      .fill_epoch      (bank_epoch[b]),
      .scrub_window    (bank_window[b]),
      .idle            (bank_idle[b]),
      .clear_done      (bank_clear_done[b]),
      .hit_valid       (hit_valid[b]),
      .hit_entry       (hit_entry[b]),
      .hit_row         (hit_row[b]),
      .hit_take        (hit_take[b]),
      .merge           (merge[b]),
      .merge_select    (merge_select[b]),
      .merge_hit       (merge_hit[b]),
      .chain           (chain[b]),
      .pool_index      (pool_index[b]),
      .pool_available  (pool_available[b]),
      .keep            (keep[b]),
      .replay          (replay[b]),
      .inserted        (bank_inserted[b]),
      .dropped         (bank_dropped[b]),
      .pool_valid      (pool_valid[b]),
      .pool_entry_index (pool_entry_index[b]),
      .pool_entry_next (pool_entry_next[b]),
      .pool_done       (pool_done[b]),
      .bank_req        (bank_req[b]),
      .bank_write      (bank_write[b]),
      .bank_addr       (bank_addr[b*BUCKET_AW +: BUCKET_AW]),
      .bank_wdata      (bank_wdata[b*BUCKET_W +: BUCKET_W]),
      .bank_grant      (bank_grant[b]),
      .bank_rdata      (bank_rdata[b*BUCKET_W +: BUCKET_W])
    );
  end

  // POOL WRITES
  // The pool port offers the entry of one bank, chosen by a one-hot flop, so that the request,
  // address and data reach the arbiter from flops through AND-OR levels. After a grant the
  // choice moves on round robin to the next bank with a pool write. A merge that takes a pool
  // entry is a candidate in its own cycle, so that an uncontended pool write is granted in the
  // next cycle and frees the bank's pool write register before the bank's next merge.
  // Consecutive chain inserts of one bank then go without a replay.
  logic [BANKS-1:0]   pick_q;
  logic               offer_q;
  logic [BANKS-1:0]   candidates;
  logic [BANKS-1:0]   above;
  logic [BANKS-1:0]   pick_next;
  logic [ENTRIES-1:0] offer_select;
  logic [EPOCH_W-1:0] offer_epoch;
  logic [6:0]         offer_index;
  logic [HIT_W-1:0]   offer_hit;
  logic [7:0]         offer_next;

  assign pool_done = (offer_q & pool_grant) ? pick_q : '0;
  assign candidates = (pool_valid & ~pool_done) | keep;
  assign above = candidates & ~(pick_q | (pick_q - BANKS'(1)));
  assign pick_next = (|above) ? (above & ~(above - BANKS'(1))) : (candidates & ~(candidates - BANKS'(1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q <= BANKS'(1);
      offer_q <= 1'b0;
    end else if (~offer_q | pool_grant) begin
      offer_q <= |candidates;
      if (|candidates) begin
        pick_q <= pick_next;
      end
    end
  end

  always_comb begin
    offer_select = '0;
    offer_epoch = '0;
    offer_index = '0;
    offer_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      offer_select = offer_select | (entry_pool_q & entry_of_bank[b] & {ENTRIES{pick_q[b]}});
      offer_epoch = offer_epoch | (bank_epoch[b] & {EPOCH_W{pick_q[b]}});
      offer_index = offer_index | (pool_entry_index[b] & {7{pick_q[b]}});
      offer_next = offer_next | (pool_entry_next[b] & {8{pick_q[b]}});
    end
    offer_hit = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      offer_hit = offer_hit | (entry_hit[e] & {HIT_W{offer_select[e]}});
    end
  end

  assign pool_req = offer_q;
  assign pool_addr = {offer_epoch[0], offer_index};
  assign pool_wdata = {{(POOL_W-HIT_W-8-EPOCH_W){1'b0}}, offer_hit, offer_next, offer_epoch};

  // STATUS
  logic       queue_full_q;
  logic [2:0] inserted_count_q;
  logic [2:0] drop_pool_count_q;
  logic [3:0] queue_level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_full_q <= 1'b0;
      inserted_count_q <= '0;
      drop_pool_count_q <= '0;
      queue_level_q <= '0;
    end else begin
      queue_full_q <= in_valid & ~in_boundary & ~in_ready;
      inserted_count_q <= 3'($countones(bank_inserted));
      drop_pool_count_q <= 3'($countones(bank_dropped));
      queue_level_q <= 4'($countones(entry_valid_q));
    end
  end

  assign queue_level = queue_level_q;
  assign queue_full = queue_full_q;
  assign inserted_count = inserted_count_q;
  assign drop_pool_count = drop_pool_count_q;

endmodule
