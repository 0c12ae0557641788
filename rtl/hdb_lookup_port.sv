// Lookup port that reads a bucket and its overflow chain and returns the hits inside a window.
module hdb_lookup_port
  import hdb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                partition_index,
  input  logic                      credits_enable,
  input  logic [EPOCH_W-1:0]        open_epoch,
  input  logic                      req_valid,
  input  logic [REQ_W-1:0]          req_data,
  output logic                      req_credit,
  output logic                      res_valid,
  output logic [RES_W-1:0]          res_data,
  output logic                      bank_req,
  output logic [1:0]                bank_sel,
  output logic [BUCKET_AW-1:0]      bank_addr,
  input  logic                      bank_grant,
  input  logic [BANKS*BUCKET_W-1:0] bank_rdata,
  output logic                      pool_req,
  output logic [POOL_AW-1:0]        pool_addr,
  input  logic                      pool_grant,
  input  logic [POOL_W-1:0]         pool_rdata,
  output logic                      closed_busy,
  output logic                      lookup_taken,
  output logic                      lookup_retired
);

  localparam int ENTRIES = PORT_CREDITS;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int HELD = 2;                        // results an entry keeps while the output is taken

  typedef enum logic [2:0] {
    IDLE,
    QUEUED,
    ISSUED,
    BUCKET_READ,
    POOL_WAIT,
    POOL_READ,
    DONE
  } entry_state_t;

  typedef struct packed {
    logic [LAYER_W-1:0] layer;
    logic [STRAW_W-1:0] straw_start;
    logic [4:0]         straw_end_low;              // start[3:0] + width
    logic [DRIFT_W-1:0] drift_start;
    logic [DRIFT_W:0]   drift_end;
  } window_t;

  typedef struct packed {
    logic [5:0]         tag;
    logic [EPOCH_W-1:0] epoch;
    window_t            window;
  } lookup_t;

  typedef struct packed {
    logic       found;
    logic       last;
    logic       retired;
    logic       source;
    logic [2:0] depth;
    hit_t       hit;
  } result_t;

  // HELPERS
  // A bucket holds hits of one group for a given layer, so the straw window is compared inside the
  // group of its start. A window that runs into the next group finds that group in another bucket.
  function automatic logic in_window(input hit_t hit, input logic [1:0] partition, input window_t window);
    logic [STRAW_W-1:0] straw;
    logic [DRIFT_W-1:0] drift;
    logic               matched;
    straw = hit_straw(hit);
    drift = hit_drift(hit);
    matched = hit_layer(hit) == window.layer;
    matched = matched && straw[10:9] == partition;
    matched = matched && straw[10:4] == window.straw_start[10:4];
    matched = matched && straw[3:0] >= window.straw_start[3:0];
    matched = matched && {1'b0, straw[3:0]} <= window.straw_end_low;
    matched = matched && drift >= window.drift_start;
    matched = matched && {1'b0, drift} <= window.drift_end;
    return matched;
  endfunction

  function automatic result_t hit_result(input hit_t hit, input logic source, input logic [2:0] depth,
                                         input logic last);
    result_t result;
    result.found = 1'b1;
    result.last = last;
    result.retired = 1'b0;
    result.source = source;
    result.depth = depth;
    result.hit = hit;
    return result;
  endfunction

  function automatic result_t end_result(input logic retired);
    result_t result;
    result = '0;
    result.last = 1'b1;
    result.retired = retired;
    return result;
  endfunction

  // Round robin, starting after the previous grant
  function automatic logic [ENTRIES-1:0] round_robin(input logic [ENTRIES-1:0] request,
                                                     input logic [INDEX_W-1:0] previous);
    logic [ENTRIES-1:0] grant;
    logic [INDEX_W-1:0] index;
    grant = '0;
    for (int offset = ENTRIES; offset >= 1; offset--) begin
      index = previous + INDEX_W'(offset);
      if (request[index]) begin
        grant = '0;
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [INDEX_W-1:0] index_of(input logic [ENTRIES-1:0] onehot);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_W'(i);
      end
    end
    return index;
  endfunction

  // ENTRY STORAGE
  entry_state_t entry_state [ENTRIES];
  lookup_t      entry_lookup [ENTRIES];
  logic [6:0]   entry_pointer [ENTRIES];          // pool index waiting to be read
  logic [2:0]   entry_depth [ENTRIES];            // chain depth of the last pool read
  logic [1:0]   held_count [ENTRIES];
  logic         held_first [ENTRIES];             // ring position of the oldest held result
  result_t      held_result [ENTRIES][HELD];

  logic [ENTRIES-1:0] entry_open;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_open[i] = entry_lookup[i].epoch == open_epoch;
    end
  end

  // INPUT REGISTER
  // The link from the engine takes the whole cycle, so nothing sits in front of this register.
  logic             request_valid_q;
  logic [REQ_W-1:0] request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_q <= req_data;
  end

  // Request fields and window ends
  lookup_t incoming;
  logic    incoming_open;

  always_comb begin
    incoming.tag = request_q[47:42];
    incoming.epoch = request_q[41:38];
    incoming.window.layer = request_q[37:33];
    incoming.window.straw_start = request_q[32:22];
    incoming.window.straw_end_low = {1'b0, request_q[25:22]} + {1'b0, request_q[21:18]};
    incoming.window.drift_start = request_q[17:8];
    incoming.window.drift_end = {1'b0, request_q[17:8]} + {3'd0, request_q[7:0]};
  end

  assign incoming_open = incoming.epoch == open_epoch;

  // Free entry
  logic               free_found;
  logic [INDEX_W-1:0] allocate_index;
  logic               allocate;

  always_comb begin
    free_found = 1'b0;
    allocate_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_state[i] == IDLE) begin
        free_found = 1'b1;
        allocate_index = INDEX_W'(i);
      end
    end
  end

  assign allocate = request_valid_q && free_found;

  // BANK REQUEST REGISTER
  logic                 bank_valid_q;
  logic [INDEX_W-1:0]   bank_entry_q;
  logic [1:0]           bank_sel_q;
  logic [BUCKET_AW-1:0] bank_addr_q;
  logic [EPOCH_W-1:0]   bank_epoch_q;
  logic [INDEX_W-1:0]   bank_previous_q;

  logic               bank_open;
  logic               bank_granted;
  logic               bank_free;
  logic [ENTRIES-1:0] queued_ready;
  logic [ENTRIES-1:0] queued_pick;
  logic               load_queued;
  logic               load_incoming;
  logic [INDEX_W-1:0] load_index;
  logic [EPOCH_W-1:0] load_epoch;
  logic [LAYER_W-1:0] load_layer;
  logic [4:0]         load_group;

  // A release can close the epoch of the registered request, so the request is masked with the
  // live epoch compare. No bucket of a closed epoch is read after the release.
  assign bank_open = bank_epoch_q == open_epoch;
  assign bank_req = bank_valid_q && bank_open;
  assign bank_sel = bank_sel_q;
  assign bank_addr = bank_addr_q;
  assign bank_granted = bank_req && bank_grant;
  assign bank_free = !bank_valid_q || bank_granted || !bank_open;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      queued_ready[i] = entry_state[i] == QUEUED && entry_open[i];
    end
  end

  // Next request, chosen before the grant is known
  assign queued_pick = round_robin(queued_ready, bank_previous_q);
  assign load_index = |queued_ready ? index_of(queued_pick) : allocate_index;
  assign load_epoch = |queued_ready ? entry_lookup[load_index].epoch : incoming.epoch;
  assign load_layer = |queued_ready ? entry_lookup[load_index].window.layer : incoming.window.layer;
  assign load_group = |queued_ready ? entry_lookup[load_index].window.straw_start[8:4]
                                    : incoming.window.straw_start[8:4];
  assign load_queued = bank_free && |queued_ready;
  assign load_incoming = bank_free && !(|queued_ready) && allocate && incoming_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid_q <= 1'b0;
      bank_entry_q <= '0;
      bank_sel_q <= '0;
      bank_addr_q <= '0;
      bank_epoch_q <= '0;
      bank_previous_q <= '0;
    end else if (bank_free) begin
      bank_valid_q <= load_queued || load_incoming;
      if (load_queued || load_incoming) begin
        bank_entry_q <= load_index;
        bank_sel_q <= hash_bank(load_layer, load_group);
        bank_addr_q <= {load_epoch[0], hash_row(load_layer, load_group)};
        bank_epoch_q <= load_epoch;
      end
      if (load_queued) begin
        bank_previous_q <= load_index;
      end
    end
  end

  // BUCKET ARRIVAL
  // The wrapper register shows the bucket two cycles after the grant and only for that cycle.
  logic [ENTRIES-1:0] bucket_wait_q;              // entry whose bucket is in the macro
  logic [1:0]         bucket_wait_bank_q;
  logic [ENTRIES-1:0] bucket_here;                // entry whose bucket is in the wrapper register
  logic [1:0]         bucket_bank_q;
  logic               bucket_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket_wait_q <= '0;
      bucket_wait_bank_q <= '0;
      bucket_here <= '0;
      bucket_bank_q <= '0;
    end else begin
      bucket_wait_q <= '0;
      if (bank_granted) begin
        bucket_wait_q[bank_entry_q] <= 1'b1;
      end
      bucket_wait_bank_q <= bank_sel_q;
      bucket_here <= bucket_wait_q;
      bucket_bank_q <= bucket_wait_bank_q;
    end
  end

  assign bucket_valid = |bucket_here;

  logic [BUCKET_W-1:0] bucket_word;
  logic [EPOCH_W-1:0]  bucket_epoch;
  window_t             bucket_window;
  logic [7:0]          bucket_head;
  hit_t                slot_first;
  hit_t                slot_second;
  logic                bucket_epoch_match;
  logic                slot_first_match;
  logic                slot_second_match;
  logic                bucket_chain;
  logic                bucket_closed;
  logic [1:0]          bucket_count;
  result_t             bucket_first;
  result_t             bucket_second;

  assign bucket_word = bank_rdata[bucket_bank_q*BUCKET_W +: BUCKET_W];

  always_comb begin
    bucket_epoch = '0;
    bucket_window = '0;
    bucket_closed = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (bucket_here[i]) begin
        bucket_epoch = bucket_epoch | entry_lookup[i].epoch;
        bucket_window = bucket_window | entry_lookup[i].window;
        bucket_closed = bucket_closed | !entry_open[i];
      end
    end
  end

  assign bucket_head = bucket_word[11:4];
  assign slot_first = bucket_word[37:12];
  assign slot_second = bucket_word[63:38];
  assign bucket_epoch_match = bucket_word[3:0] == bucket_epoch;
  assign slot_first_match = bucket_epoch_match && in_window(slot_first, partition_index, bucket_window);
  assign slot_second_match = bucket_epoch_match && in_window(slot_second, partition_index, bucket_window);
  assign bucket_chain = bucket_epoch_match && bucket_head[7];

  always_comb begin
    bucket_count = 2'd0;
    bucket_first = end_result(1'b0);
    bucket_second = hit_result(slot_second, 1'b0, 3'd0, !bucket_chain);
    if (bucket_closed) begin
      bucket_count = 2'd1;
      bucket_first = end_result(1'b1);
    end else if (slot_first_match) begin
      bucket_count = slot_second_match ? 2'd2 : 2'd1;
      bucket_first = hit_result(slot_first, 1'b0, 3'd0, !slot_second_match && !bucket_chain);
    end else if (slot_second_match) begin
      bucket_count = 2'd1;
      bucket_first = hit_result(slot_second, 1'b0, 3'd0, !bucket_chain);
    end else if (!bucket_chain) begin
      bucket_count = 2'd1;
    end
  end

  // POOL ARRIVAL
  logic [ENTRIES-1:0] pool_wait_q;                // entry whose pool word is in the macro
  logic [ENTRIES-1:0] pool_here;                  // entry whose pool word is in the wrapper register
  logic               pool_granted;
  logic [ENTRIES-1:0] pool_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_wait_q <= '0;
      pool_here <= '0;
    end else begin
      pool_wait_q <= pool_granted ? pool_owner : '0;
      pool_here <= pool_wait_q;
    end
  end

  logic [EPOCH_W-1:0] pool_epoch;
  window_t            pool_window;
  logic [2:0]         pool_depth;
  logic [7:0]         pool_next;
  hit_t               pool_hit;
  logic               pool_epoch_match;
  logic               pool_match;
  logic               pool_continue;
  logic               pool_closed;
  logic               pool_count;
  result_t            pool_result;

  always_comb begin
    pool_epoch = '0;
    pool_window = '0;
    pool_depth = '0;
    pool_closed = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pool_here[i]) begin
        pool_epoch = pool_epoch | entry_lookup[i].epoch;
        pool_window = pool_window | entry_lookup[i].window;
        pool_depth = pool_depth | entry_depth[i];
        pool_closed = pool_closed | !entry_open[i];
      end
    end
  end

  assign pool_next = pool_rdata[11:4];
  assign pool_hit = pool_rdata[37:12];
  assign pool_epoch_match = pool_rdata[3:0] == pool_epoch;
  assign pool_match = pool_epoch_match && in_window(pool_hit, partition_index, pool_window);
  assign pool_continue = pool_epoch_match && pool_next[7];

  always_comb begin
    pool_count = 1'b1;
    pool_result = end_result(1'b0);
    if (pool_closed) begin
      pool_result = end_result(1'b1);
    end else if (pool_match) begin
      pool_result = hit_result(pool_hit, 1'b1, pool_depth, !pool_continue);
    end else if (pool_continue) begin
      pool_count = 1'b0;
    end
  end

  // POOL REQUEST
  // The first pool read comes straight from the wrapper's bucket register and each next one
  // straight from the pool word, so a chain step takes two cycles. The owner is chosen from
  // registered state only, and the data decides whether it reads. The epoch compare of the
  // owner is a cycle old, so no pool read is made in the first cycle after a release.
  logic [EPOCH_W-1:0] open_epoch_q;
  logic [ENTRIES-1:0] entry_open_q;
  logic               epoch_steady;
  logic [ENTRIES-1:0] pool_candidate;
  logic [ENTRIES-1:0] pool_waiting;
  logic               bucket_owned;
  logic               pool_owned;
  logic               waiting_owned;
  logic               owner_half;
  logic [6:0]         owner_pointer;
  logic [INDEX_W-1:0] pool_previous_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pool_waiting[i] = entry_state[i] == POOL_WAIT && held_count[i] < 2'd2;
      pool_candidate[i] = entry_open_q[i] && (bucket_here[i]
                                              || (pool_here[i] && held_count[i] == 2'd0)
                                              || pool_waiting[i]);
    end
  end

  assign pool_owner = round_robin(pool_candidate, pool_previous_q);
  assign bucket_owned = |(pool_owner & bucket_here);
  assign pool_owned = |(pool_owner & pool_here);
  assign waiting_owned = |(pool_owner & pool_waiting);

  always_comb begin
    owner_half = 1'b0;
    owner_pointer = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pool_owner[i]) begin
        owner_half = owner_half | entry_lookup[i].epoch[0];
      end
      if (pool_owner[i] && pool_waiting[i]) begin
        owner_pointer = owner_pointer | entry_pointer[i];
      end
    end
  end

  assign epoch_steady = open_epoch == open_epoch_q;
  assign pool_req = epoch_steady && ((bucket_owned && bucket_chain) || (pool_owned && pool_continue) || waiting_owned);
  assign pool_addr = {owner_half, (bucket_owned ? bucket_head[6:0] : 7'd0) | (pool_owned ? pool_next[6:0] : 7'd0)
                                  | owner_pointer};
  assign pool_granted = pool_req && pool_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_epoch_q <= '0;
      entry_open_q <= '0;
      pool_previous_q <= '0;
    end else begin
      open_epoch_q <= open_epoch;
      entry_open_q <= entry_open;
      if (|pool_candidate) begin
        pool_previous_q <= index_of(pool_owner);
      end
    end
  end

  // RESULTS OF EACH ENTRY
  logic [ENTRIES-1:0] retire_step;
  logic [1:0]         produce_count [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      retire_step[i] = !entry_open[i] && (entry_state[i] == QUEUED
                                          || entry_state[i] == ISSUED
                                          || (entry_state[i] == POOL_WAIT && held_count[i] < 2'd2));
      produce_count[i] = 2'd0;
      if (bucket_here[i]) begin
        produce_count[i] = bucket_count;
      end else if (pool_here[i]) begin
        produce_count[i] = {1'b0, pool_count};
      end else if (retire_step[i]) begin
        produce_count[i] = 2'd1;
      end
    end
  end

  // OUTPUT CHOICE
  // An arriving bucket takes the output at once. Each entry then holds at most two results, which
  // is what the pool read conditions above rely on. The choice uses registered state only, so an
  // arrival without a result leaves the output unused for that cycle.
  logic [ENTRIES-1:0] output_ready;
  logic [ENTRIES-1:0] output_pick;
  logic [INDEX_W-1:0] output_previous_q;
  logic [ENTRIES-1:0] out_here;
  logic               out_valid;
  logic [INDEX_W-1:0] out_index;
  result_t            out_held;
  result_t            out_result;
  logic [5:0]         out_tag;
  logic [EPOCH_W-1:0] out_epoch;
  logic [STRAW_W-1:0] out_straw_start;
  logic [DRIFT_W-1:0] out_drift_start;
  logic               credit_return;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      output_ready[i] = held_count[i] != 2'd0 || bucket_here[i] || pool_here[i] || retire_step[i];
    end
  end

  assign output_pick = bucket_valid ? bucket_here : round_robin(output_ready, output_previous_q);
  assign out_index = index_of(output_pick);

  always_comb begin
    out_held = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      out_here[i] = output_pick[i] && (held_count[i] != 2'd0 || produce_count[i] != 2'd0);
      if (output_pick[i] && held_count[i] != 2'd0) begin
        out_held = out_held | held_result[i][held_first[i]];
      end
    end
  end

  assign out_valid = |out_here;

  always_comb begin
    if (bucket_valid) begin
      out_result = bucket_first;
    end else if (held_count[out_index] != 2'd0) begin
      out_result = out_held;
    end else if (pool_here[out_index]) begin
      out_result = pool_result;
    end else begin
      out_result = end_result(1'b1);
    end
  end

  assign out_tag = entry_lookup[out_index].tag;
  assign out_epoch = entry_lookup[out_index].epoch;
  assign out_straw_start = entry_lookup[out_index].window.straw_start;
  assign out_drift_start = entry_lookup[out_index].window.drift_start;
  assign credit_return = out_valid && out_result.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_previous_q <= '0;
    end else if (!bucket_valid && |output_ready) begin
      output_previous_q <= out_index;
    end
  end

  // HELD RESULTS
  // Only a bucket's second slot, a pool result or a retire result is ever held, one a cycle for
  // each entry, because a bucket's first result always takes the output.
  logic    held_pop [ENTRIES];
  logic    held_push [ENTRIES];
  result_t held_new [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      held_pop[i] = output_pick[i] && held_count[i] != 2'd0;
      held_push[i] = produce_count[i] == 2'd2
                     || (produce_count[i] == 2'd1 && !(output_pick[i] && held_count[i] == 2'd0));
      if (bucket_here[i]) begin
        held_new[i] = bucket_second;
      end else if (pool_here[i]) begin
        held_new[i] = pool_result;
      end else begin
        held_new[i] = end_result(1'b1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        held_count[i] <= '0;
        held_first[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        held_count[i] <= held_count[i] + {1'b0, held_push[i]} - {1'b0, held_pop[i]};
        if (held_pop[i]) begin
          held_first[i] <= !held_first[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (held_push[i]) begin
        held_result[i][held_first[i] ^ held_count[i][0]] <= held_new[i];
      end
    end
  end

  // ENTRY STATE
  entry_state_t next_state [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      next_state[i] = entry_state[i];
      case (entry_state[i])
        IDLE: begin
          if (allocate && allocate_index == INDEX_W'(i)) begin
            next_state[i] = load_incoming ? ISSUED : QUEUED;
          end
        end
        QUEUED: begin
          if (retire_step[i]) begin
            next_state[i] = DONE;
          end else if (load_queued && load_index == INDEX_W'(i)) begin
            next_state[i] = ISSUED;
          end
        end
        ISSUED: begin
          if (retire_step[i]) begin
            next_state[i] = DONE;
          end else if (bank_granted) begin
            next_state[i] = BUCKET_READ;
          end
        end
        BUCKET_READ: begin
          if (bucket_here[i]) begin
            if (bucket_closed || !bucket_chain) begin
              next_state[i] = DONE;
            end else if (pool_granted && pool_owner[i]) begin
              next_state[i] = POOL_READ;
            end else begin
              next_state[i] = POOL_WAIT;
            end
          end
        end
        POOL_WAIT: begin
          if (retire_step[i]) begin
            next_state[i] = DONE;
          end else if (pool_granted && pool_owner[i]) begin
            next_state[i] = POOL_READ;
          end
        end
        POOL_READ: begin
          if (pool_here[i]) begin
            if (pool_closed || !pool_continue) begin
              next_state[i] = DONE;
            end else if (pool_granted && pool_owner[i]) begin
              next_state[i] = POOL_READ;
            end else begin
              next_state[i] = POOL_WAIT;
            end
          end
        end
        default: begin
        end
      endcase
      if (out_here[i] && out_result.last) begin
        next_state[i] = IDLE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= IDLE;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= next_state[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && allocate_index == INDEX_W'(i)) begin
        entry_lookup[i] <= incoming;
        entry_depth[i] <= '0;
      end else if (pool_granted && pool_owner[i] && entry_depth[i] != 3'd7) begin
        entry_depth[i] <= entry_depth[i] + 3'd1;
      end
      if (bucket_here[i]) begin
        entry_pointer[i] <= bucket_head[6:0];
      end
      if (pool_here[i]) begin
        entry_pointer[i] <= pool_next[6:0];
      end
    end
  end

  // CREDITS
  // After a reset the port hands out one credit a cycle for each entry once credits are enabled.
  // A returning credit takes precedence and the initial one follows a cycle later.
  logic [INDEX_W:0] initial_credits_q;
  logic             initial_credit;

  assign initial_credit = credits_enable && initial_credits_q != '0 && !credit_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initial_credits_q <= (INDEX_W + 1)'(ENTRIES);
    end else if (initial_credit) begin
      initial_credits_q <= initial_credits_q - 1'b1;
    end
  end

  // OUTPUT REGISTERS
  logic             res_valid_q;
  logic [RES_W-1:0] res_data_q;
  logic             req_credit_q;
  logic             lookup_retired_q;
  logic             closed_busy_q;
  logic             closed_held;

  always_comb begin
    closed_held = request_valid_q && !incoming_open;
    for (int i = 0; i < ENTRIES; i++) begin
      closed_held = closed_held || (entry_state[i] != IDLE && !entry_open[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      res_data_q <= '0;
      req_credit_q <= 1'b0;
      lookup_retired_q <= 1'b0;
      closed_busy_q <= 1'b0;
    end else begin
      res_valid_q <= out_valid;
      if (out_valid) begin
        res_data_q <= {out_tag, out_result.last, out_result.retired, out_result.found, out_epoch,
                       out_result.source, out_result.depth, out_straw_start, out_drift_start, out_result.hit};
      end
      req_credit_q <= credit_return || initial_credit;
      lookup_retired_q <= out_valid && out_result.retired;
      closed_busy_q <= closed_held;
    end
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;
  assign req_credit = req_credit_q;
  assign lookup_retired = lookup_retired_q;
  assign closed_busy = closed_busy_q;
  assign lookup_taken = request_valid_q;

endmodule
