// Track-following engine that walks its candidates through the layers and sends their roads.
module hdb_engine
  import hdb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // SEEDS
  output logic                        seed_free,          // a seed can be taken in this cycle
  input  logic                        seed_take,
  input  logic [SEED_W-1:0]           seed_data,
  input  logic                        seed_retired,       // its timeslice has closed already

  // TIMESLICE
  input  logic [EPOCH_W-1:0]          open_epoch,
  input  logic                        close,              // pulse, the open timeslice closes

  // LOOKUP LINKS, one per partition
  output logic [PARTITIONS-1:0]       req_valid,
  output logic [PARTITIONS*REQ_W-1:0] req_data,
  input  logic [PARTITIONS-1:0]       req_credit,
  input  logic [PARTITIONS-1:0]       res_valid,
  input  logic [PARTITIONS*RES_W-1:0] res_data,

  // ROADS
  output logic                        road_valid,
  output logic [ROAD_W-1:0]           road_data,          // hits field is left zero
  output logic                        road_urgent,        // a slot waits behind this road
  input  logic                        road_take,

  // COUNTERS
  input  logic                        clear,
  output logic [31:0]                 steps,
  output logic [31:0]                 roads,
  output logic [7:0]                  max_latency
);

  localparam int SLOTS = 6;                         // candidates walked at a time
  localparam int SLOT_W = 3;
  localparam int SLOT_SPACE = 2 ** SLOT_W;
  localparam int HALVES = 2 * SLOTS;                // a window is one or two requests
  localparam int HALF_W = SLOT_W + 1;
  localparam int INDEX_W = $clog2(CANDIDATES);
  localparam int CREDIT_W = $clog2(PORT_CREDITS + 1);
  localparam int KEY_W = 12;                        // {straw distance, drift distance, straw above, drift above}

  typedef enum logic [2:0] {
    FREE,
    ENTER,                                          // store read on its way
    READY,                                          // loaded, first step not started
    WINDOW,                                         // step started, window being split
    STEP,                                           // requests issued or waiting for their results
    ROAD,                                           // walk ended, road waits for the store
    FETCH,                                          // stored seed on its way, then the road is offered
    CLAIM                                           // a seed written into the slot's own entry, not yet read
  } phase_t;

  typedef enum logic [1:0] {
    READ_ENTRY,
    READ_SLOT_ROAD,
    READ_RING_ROAD
  } read_kind_t;

  // Lowest set bit
  function automatic logic [3:0] lowest_set(input logic [15:0] vector);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (vector[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // Rounded straw of a position, from its bits 18:7
  function automatic logic [STRAW_W-1:0] centre_of(input logic [11:0] position);
    return (&position) ? '1 : position[11:1] + STRAW_W'(position[0]);
  endfunction

  // Position moved by the slope and clamped
  function automatic logic [18:0] moved_by(input logic [18:0] position, input logic [13:0] slope);
    logic [20:0] sum;
    sum = {2'b00, position} + {{7{slope[13]}}, slope};
    if (sum[20]) begin
      return '0;
    end else if (sum[19]) begin
      return '1;
    end
    return sum[18:0];
  endfunction

  // Position moved twice by the slope. Both moves go the same way, so one clamp at the end equals a clamp
  // after each move.
  function automatic logic [18:0] moved_twice(input logic [18:0] position, input logic [13:0] slope);
    logic [21:0] sum;
    sum = {3'b000, position} + {{7{slope[13]}}, slope, 1'b0};
    if (sum[21]) begin
      return '0;
    end else if (sum[20:19] != '0) begin
      return '1;
    end
    return sum[18:0];
  endfunction

  // Straw window {low, high} around a centre, and drift window {start, width} around a centre
  function automatic logic [2*STRAW_W-1:0] straw_window(input logic [STRAW_W-1:0] centre,
                                                          input logic [2:0] halfwidth);
    logic [STRAW_W-1:0] low;
    logic [STRAW_W:0]   high;
    low = (centre < STRAW_W'(halfwidth)) ? '0 : centre - STRAW_W'(halfwidth);
    high = {1'b0, centre} + (STRAW_W + 1)'(halfwidth);
    return {low, high[STRAW_W] ? {STRAW_W{1'b1}} : high[STRAW_W-1:0]};
  endfunction

  function automatic logic [DRIFT_W+7:0] drift_window(input logic [DRIFT_W-1:0] centre,
                                                        input logic [6:0] halfwidth);
    logic [DRIFT_W-1:0] low;
    logic [DRIFT_W:0]   high;
    logic [DRIFT_W-1:0] clamped;
    low = (centre < DRIFT_W'(halfwidth)) ? '0 : centre - DRIFT_W'(halfwidth);
    high = {1'b0, centre} + (DRIFT_W + 1)'(halfwidth);
    clamped = high[DRIFT_W] ? '1 : high[DRIFT_W-1:0];
    return {low, 8'(clamped - low)};
  endfunction

  // Road of a seed that made no step; last_layer and recentre are not part of a road.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [ROAD_W-1:0] seed_road(input logic [SEED_W-1:0] seed, input logic incomplete);
    return {seed[95:64], incomplete, 5'd0, seed[63:59], 32'd0, seed[53:35], seed[34:21], seed[20:11], seed[10:4],
            seed[3:1]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // SLOT VIEWS
  // Slot registers as seen by the shared stages, padded to a power of two.
  phase_t                slot_phase [SLOT_SPACE];
  logic [INDEX_W-1:0]    slot_index [SLOT_SPACE];
  logic [18:0]           slot_position [SLOT_SPACE];   // after the last finished step
  logic [LAYER_W-1:0]    slot_layer [SLOT_SPACE];
  logic [31:0]           slot_mask [SLOT_SPACE];
  logic [LAYER_W-1:0]    slot_last_layer [SLOT_SPACE];
  logic [13:0]           slot_slope [SLOT_SPACE];
  logic [DRIFT_W-1:0]    slot_drift_centre [SLOT_SPACE];
  logic [6:0]            slot_drift_halfwidth [SLOT_SPACE];
  logic [2:0]            slot_straw_halfwidth [SLOT_SPACE];
  logic                  slot_recentre [SLOT_SPACE];
  logic [STRAW_W-1:0]    slot_centre [SLOT_SPACE];     // rounded straw of the step under way
  logic                  slot_split [SLOT_SPACE];
  logic [1:0]            slot_target [2*SLOT_SPACE];   // partition of each request
  logic [KEY_W-1:0]      slot_key [SLOT_SPACE];
  logic                  slot_found [SLOT_SPACE];
  logic                  slot_retired [SLOT_SPACE];
  logic                  slot_result_retired [SLOT_SPACE];
  logic [SLOT_SPACE-1:0] slot_marked;                 // its entry is a placeholder in the ring
  logic [1:0]            slot_need [SLOT_SPACE];       // requests still to issue
  logic [1:0]            slot_out [SLOT_SPACE];        // requests waiting for their last result
  logic [2*SLOT_SPACE-1:0] half_seen;                  // first result of the request is in
  logic [7:0]            half_count [2*SLOT_SPACE];  // cycles since the issue register, at most 255

  for (genvar s = SLOTS; s < SLOT_SPACE; s++) begin : g_slot_padding
    assign slot_phase[s] = FREE;
    assign slot_index[s] = '0;
    assign slot_position[s] = '0;
    assign slot_layer[s] = '0;
    assign slot_mask[s] = '0;
    assign slot_last_layer[s] = '0;
    assign slot_slope[s] = '0;
    assign slot_drift_centre[s] = '0;
    assign slot_drift_halfwidth[s] = '0;
    assign slot_straw_halfwidth[s] = '0;
    assign slot_recentre[s] = 1'b0;
    assign slot_centre[s] = '0;
    assign slot_split[s] = 1'b0;
    assign slot_target[2*s] = '0;
    assign slot_target[2*s+1] = '0;
    assign slot_key[s] = '0;
    assign slot_found[s] = 1'b0;
    assign slot_retired[s] = 1'b0;
    assign slot_result_retired[s] = 1'b0;
    assign slot_marked[s] = 1'b0;
    assign slot_need[s] = '0;
    assign slot_out[s] = '0;
    assign half_seen[2*s] = 1'b0;
    assign half_seen[2*s+1] = 1'b0;
    assign half_count[2*s] = '0;
    assign half_count[2*s+1] = '0;
  end

  // STORE
  // The store is a ring of seeds in the order they come, each written as its upper 64 bits and its lower 32
  // bits at one address. From the oldest on, the ring holds the retired entries, which leave as roads, and the
  // waiting entries of the open timeslice, which free slots read at the head. A slot keeps the entry of its
  // candidate until its road leaves. An entry that a slot holds while it lies in the ring is marked in that
  // slot and stays in the ring as a placeholder, which the head and the retire pointer pass without a read.
  // That happens to an entry read while older ones are left in the ring, and to one that the write pointer
  // reaches while a slot holds it, which the pointer then steps over.
  logic [INDEX_W:0]      write_q;
  logic [INDEX_W:0]      head_q;                   // oldest waiting entry
  logic [INDEX_W:0]      retire_q;                 // oldest ring entry
  logic                  ring_full;
  logic [SLOTS-1:0]      slot_holds_write;
  logic [SLOTS-1:0]      slot_marks_head;
  logic [SLOTS-1:0]      slot_marks_retire;
  logic [SLOTS-1:0]      slot_is_dead;             // free, its placeholder still in the ring
  logic [SLOTS-1:0]      slot_is_free;
  logic [SLOT_W-1:0]     dead_slot;
  logic                  seed_write;
  logic                  seed_claim;
  logic                  write_skip;
  logic [SLOTS-1:0]      slot_holds_outside;       // busy, its entry outside the ring
  logic [INDEX_W:0]      held_outside;
  logic                  room_beyond;              // an entry outside the ring that no slot holds
  logic [SLOTS-1:0]      slot_marks_tail;
  logic [INDEX_W:0]      tail_q;                   // the newest ring entry
  logic                  let_go;                   // a free slot with a placeholder takes a waiting seed
  logic                  retract;                  // the newest entry, a placeholder, leaves the ring
  logic                  tail_read;                // the newest entry, a waiting seed, moves to that slot's
  logic                  copy_busy;
  logic                  copy_write;
  logic                  store_write;
  logic                  head_waiting;

  for (genvar s = 0; s < SLOTS; s++) begin : g_holds
    assign slot_holds_write[s] = (slot_phase[s] != FREE) & (slot_index[s] == write_q[INDEX_W-1:0]);
    assign slot_marks_head[s] = slot_marked[s] & (slot_index[s] == head_q[INDEX_W-1:0]);
    assign slot_marks_retire[s] = slot_marked[s] & (slot_index[s] == retire_q[INDEX_W-1:0]);
    assign slot_marks_tail[s] = slot_marked[s] & (slot_index[s] == tail_q[INDEX_W-1:0]);
    assign slot_is_dead[s] = (slot_phase[s] == FREE) & slot_marked[s];
    assign slot_holds_outside[s] = (slot_phase[s] != FREE) & ~slot_marked[s];
  end

  // A free slot whose placeholder is still in the ring takes the next seed into that entry, since no pointer
  // could reach the entry otherwise, and only a slot that holds no entry reads at the head. When no seed has
  // come for 15 cycles while an entry waits at the head and no other slot is free, such a slot takes the newest
  // waiting seed instead: it reads the seed, writes it into its own entry and walks it there, and the ring ends
  // one entry earlier. A placeholder that is the newest entry leaves the ring first, one a cycle, so its slot
  // then holds the entry outside the ring, or is free if its road has left. Every entry in the ring thus holds
  // a seed or a slot's placeholder, which takes a seed without a read.
  logic [3:0]            idle_q;                   // cycles without a seed write, while a free slot waits so
  assign ring_full = (write_q - retire_q) == (INDEX_W + 1)'(CANDIDATES);

  // The write pointer steps over a held entry only when the step finds room: while every entry outside the
  // ring is held, the seed waits for the entry at the write pointer, so that no slot is marked for nothing.
  always_comb begin
    held_outside = '0;
    for (int s = 0; s < SLOTS; s++) begin
      held_outside = held_outside + (INDEX_W + 1)'(slot_holds_outside[s]);
    end
  end

  assign room_beyond = ((write_q - retire_q) + held_outside) != (INDEX_W + 1)'(CANDIDATES);
  assign dead_slot = SLOT_W'(lowest_set(16'(slot_is_dead)));
  assign tail_q = write_q - 1'b1;
  // No seed is taken from a move's read until its write, so that the moved entry stays as it was read.
  assign seed_free = ((slot_is_dead != '0) | (~ring_full & (slot_holds_write == '0))) & ~copy_busy;
  assign seed_write = seed_take;
  assign seed_claim = seed_take & (slot_is_dead != '0);
  // A move or a retract goes before a step over a held entry, which a retract would otherwise undo.
  assign let_go = ~seed_write & (slot_is_dead != '0) & (slot_is_free == '0) & head_waiting & (&idle_q);
  assign write_skip = ~seed_write & ~let_go & (slot_holds_write != '0) & room_beyond;
  assign retract = let_go & (slot_marks_tail != '0);
  assign store_write = seed_write | copy_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= '0;
    end else if (seed_write) begin
      idle_q <= '0;
    end else if ((slot_is_dead != '0) && head_waiting && !(&idle_q)) begin
      idle_q <= idle_q + 1'b1;
    end
  end

  // READS
  // One store operation a cycle: a write first, then a slot's road, an entry into a slot, and a road of the
  // oldest retired entry. A slot that took a seed into its own entry reads it before any slot reads at the
  // head, and a slot moving the newest seed reads it last. A road holds the store's read registers until it
  // leaves, so no read starts while one is on its way or offered. A write leaves the read registers as they
  // are.
  logic                  read1_valid_q;
  read_kind_t            read1_kind_q;
  logic [SLOT_W-1:0]     read1_slot_q;
  logic                  read2_valid_q;
  read_kind_t            read2_kind_q;
  logic [SLOT_W-1:0]     read2_slot_q;
  logic                  road_busy;
  logic                  road_pending;
  logic                  road_offer;
  logic                  read1_copy_q;             // a moved seed on its way
  logic                  read2_copy_q;
  logic                  read_hold;
  logic [SLOTS-1:0]      slot_wants_road;
  logic [SLOTS-1:0]      slot_claims;
  logic                  head_pass;
  logic                  retired_waiting;
  logic                  slot_road_read;
  logic                  claim_read;
  logic                  head_read;
  logic                  entry_read;
  logic                  ring_road_read;
  logic                  read_go;
  read_kind_t            read_kind;
  logic [SLOT_W-1:0]     road_slot;
  logic [SLOT_W-1:0]     claim_slot;
  logic [SLOT_W-1:0]     entry_slot;
  logic [SLOT_W-1:0]     index_slot;
  logic [INDEX_W-1:0]    read_address;
  logic                  slot_take;
  logic                  ring_take;

  for (genvar s = 0; s < SLOTS; s++) begin : g_wants
    assign slot_wants_road[s] = slot_phase[s] == ROAD;
    assign slot_is_free[s] = (slot_phase[s] == FREE) & ~slot_marked[s];
    assign slot_claims[s] = slot_phase[s] == CLAIM;
  end

  assign road_pending = read2_valid_q & (read2_kind_q != READ_ENTRY);
  assign road_offer = road_pending;
  assign road_busy = (read1_valid_q & (read1_kind_q != READ_ENTRY)) | road_pending;
  assign read_hold = road_offer & ~road_take;
  assign head_waiting = (head_q != write_q) & (slot_marks_head == '0);
  assign head_pass = (head_q != write_q) & (slot_marks_head != '0);
  assign retired_waiting = (retire_q != head_q) & (slot_marks_retire == '0);

  assign road_slot = SLOT_W'(lowest_set(16'(slot_wants_road)));
  assign claim_slot = SLOT_W'(lowest_set(16'(slot_claims)));
  assign entry_slot = SLOT_W'(lowest_set(16'(slot_is_free)));
  assign index_slot = (slot_wants_road != '0) ? road_slot : claim_slot;
  assign slot_road_read = ~store_write & ~road_busy & (slot_wants_road != '0);
  assign claim_read = ~store_write & ~road_busy & ~slot_road_read & (slot_claims != '0);
  assign head_read = ~store_write & ~road_busy & ~slot_road_read & ~claim_read & head_waiting
                   & (slot_is_free != '0);
  assign tail_read = ~store_write & ~road_busy & ~slot_road_read & ~claim_read & let_go & ~retract;
  assign entry_read = claim_read | head_read | tail_read;
  assign ring_road_read = ~store_write & ~road_busy & (slot_wants_road == '0) & ~entry_read & retired_waiting;
  assign read_go = slot_road_read | entry_read | ring_road_read;
  assign slot_take = road_take & road_offer & (read2_kind_q == READ_SLOT_ROAD);
  assign ring_take = road_take & road_offer & (read2_kind_q == READ_RING_ROAD);

  always_comb begin
    if (slot_road_read || claim_read) begin
      read_kind = slot_road_read ? READ_SLOT_ROAD : READ_ENTRY;
      read_address = slot_index[index_slot];
    end else if (head_read) begin
      read_kind = READ_ENTRY;
      read_address = head_q[INDEX_W-1:0];
    end else if (tail_read) begin
      read_kind = READ_ENTRY;
      read_address = tail_q[INDEX_W-1:0];
    end else begin
      read_kind = READ_RING_ROAD;
      read_address = retire_q[INDEX_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid_q <= 1'b0;
      read1_kind_q <= READ_ENTRY;
      read1_slot_q <= '0;
      read2_valid_q <= 1'b0;
      read2_kind_q <= READ_ENTRY;
      read2_slot_q <= '0;
      read1_copy_q <= 1'b0;
      read2_copy_q <= 1'b0;
    end else begin
      read1_valid_q <= read_go;
      read1_kind_q <= read_kind;
      read1_slot_q <= (slot_road_read || claim_read) ? index_slot : tail_read ? dead_slot : entry_slot;
      read1_copy_q <= tail_read;
      if (!read_hold) begin
        read2_valid_q <= read1_valid_q;
        read2_kind_q <= read1_kind_q;
        read2_slot_q <= read1_slot_q;
        read2_copy_q <= read1_copy_q;
      end
    end
  end

  // The upper store holds seed bits 95:32, the lower one seed bits 31:0. A moved seed is written into its
  // slot's entry in the cycle that loads it.
  logic [INDEX_W-1:0]    store_address;
  logic [63:0]           upper_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           lower_rdata;              // bits 63:32 written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SEED_W-1:0]     stored_seed;
  logic [SEED_W-1:0]     store_data;

  assign copy_busy = read1_copy_q | read2_copy_q;
  assign copy_write = read2_valid_q & read2_copy_q;
  assign store_data = copy_write ? stored_seed : seed_data;

  always_comb begin
    if (copy_write) begin
      store_address = slot_index[read2_slot_q];
    end else if (seed_write) begin
      store_address = seed_claim ? slot_index[dead_slot] : write_q[INDEX_W-1:0];
    end else begin
      store_address = read_address;
    end
  end

  hdb_sram_64x64 u_store_upper (
    .clk     (clk),
    .enable  (store_write | read_go),
    .write   (store_write),
    .addr    (store_address),
    .wdata   (store_data[95:32]),
    .rdata_q (upper_rdata)
  );

  hdb_sram_64x64 u_store_lower (
    .clk     (clk),
    .enable  (store_write | read_go),
    .write   (store_write),
    .addr    (store_address),
    .wdata   ({32'd0, store_data[31:0]}),
    .rdata_q (lower_rdata)
  );

  assign stored_seed = {upper_rdata, lower_rdata[31:0]};

  // RING POINTERS
  // A close retires every waiting entry: the head moves to the write pointer. A seed written with its timeslice
  // closed comes before any seed of the next timeslice, so it joins the retired entries the same way. Between
  // the retire pointer and the head, every entry that is not a placeholder is retired, and an entry
  // read at the head leaves the ring only when the retire pointer stands there as well.
  logic [INDEX_W:0]      write_after;
  logic                  head_step;
  logic                  retire_step;
  logic [INDEX_W:0]      retire_after;
  logic                  retire_event;
  logic                  leaves_ring;              // the entry at the head leaves with it

  always_comb begin
    if (retract || tail_read) begin
      write_after = tail_q;
    end else begin
      write_after = write_q + (INDEX_W + 1)'((seed_write & ~seed_claim) | write_skip);
    end
  end

  assign head_step = head_read | head_pass;
  assign leaves_ring = retire_q == head_q;
  assign retire_step = ring_take | (slot_marks_retire != '0) | (leaves_ring & head_step);
  assign retire_after = retire_q + (INDEX_W + 1)'(retire_step);
  assign retire_event = close | (seed_write & seed_retired);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      head_q <= '0;
      retire_q <= '0;
    end else begin
      write_q <= write_after;
      head_q <= retire_event ? write_after : head_q + (INDEX_W + 1)'(head_step);
      retire_q <= retire_after;
    end
  end

  // STEP START
  // A slot that is loaded, or whose step has all its results, ends that step here, the lowest such slot
  // first, which is fair because each slot is ready once a step. The layer moves on,
  // the best hit sets its mask bit and may recentre the position. A step that a close cut short, or whose
  // lookup came back retired, is dropped, so the road shows the state before it. The walk then either
  // ends in a road or takes its next step, whose position is moved here and whose window is split in the
  // next cycle. A seed whose last layer is not above its first ends at its first start without a step. A
  // loaded entry holds the shared load path for its cycle, so no step starts then.
  logic [SLOTS-1:0]      start_ready;
  logic                  start_go;
  logic [SLOT_W-1:0]     start_slot;
  logic                  entry_load;
  logic                  start_stepped;
  logic                  start_cut;
  logic                  start_apply;
  logic                  start_retired;
  logic [STRAW_W-1:0]    start_centre;
  logic [STRAW_W-1:0]    start_best_straw;
  logic                  start_recentre;
  logic [13:0]           start_slope;
  logic [18:0]           start_moved_once;         // the finished step's position
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0]           start_moved_twice;        // the next step's, without a recentre
  logic [18:0]           start_moved_recentred;    // the next step's, after a recentre
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0]           start_position;
  logic [LAYER_W-1:0]    start_layer;
  logic [31:0]           start_bit;
  logic                  start_road;
  logic [11:0]           start_moved;              // the next step's, bits 18:7

  for (genvar s = 0; s < SLOTS; s++) begin : g_start
    assign start_ready[s] = (slot_phase[s] == READY)
                          | ((slot_phase[s] == STEP) & (slot_out[s] == '0)
                             & ((slot_need[s] == '0) | slot_retired[s]));
  end

  assign entry_load = read2_valid_q & (read2_kind_q == READ_ENTRY);
  assign start_go = (start_ready != '0) & ~entry_load;
  assign start_slot = SLOT_W'(lowest_set(16'(start_ready)));
  assign start_stepped = slot_phase[start_slot] == STEP;
  assign start_cut = start_stepped & (slot_result_retired[start_slot]
                                     | (slot_retired[start_slot] & (slot_need[start_slot] != '0)));
  assign start_apply = start_stepped & ~start_cut;
  assign start_retired = slot_retired[start_slot] | close;
  assign start_centre = slot_centre[start_slot];
  assign start_best_straw = slot_key[start_slot][1] ? start_centre + STRAW_W'(slot_key[start_slot][11:9])
                                                    : start_centre - STRAW_W'(slot_key[start_slot][11:9]);

  // The slot keeps the position from before the step, which the road of a dropped step needs, so the
  // finished step's position is worked out again here, beside the next step's.
  assign start_recentre = start_apply & slot_found[start_slot] & slot_recentre[start_slot];
  assign start_slope = slot_slope[start_slot];
  assign start_moved_once = moved_by(slot_position[start_slot], start_slope);
  assign start_moved_twice = moved_twice(slot_position[start_slot], start_slope);
  assign start_moved_recentred = moved_by({start_best_straw, 8'd0}, start_slope);

  always_comb begin
    start_layer = slot_layer[start_slot];
    start_bit = '0;
    if (start_apply) begin
      start_layer = slot_layer[start_slot] + 1'b1;
      if (slot_found[start_slot]) begin
        start_bit[start_layer] = 1'b1;
      end
    end
    if (start_recentre) begin
      start_position = {start_best_straw, 8'd0};
      start_moved = start_moved_recentred[18:7];
    end else if (start_apply) begin
      start_position = start_moved_once;
      start_moved = start_moved_twice[18:7];
    end else begin
      start_position = slot_position[start_slot];
      start_moved = start_moved_once[18:7];
    end
  end

  assign start_road = start_retired | start_cut | (start_layer >= slot_last_layer[start_slot]);

  // Shared load path of the slots' walk state: a loaded entry or a step start
  logic [18:0]           load_position;
  logic [LAYER_W-1:0]    load_layer;

  assign load_position = entry_load ? stored_seed[53:35] : start_position;
  assign load_layer = entry_load ? stored_seed[63:59] : start_layer;

  // WINDOW STAGE
  logic                  window_valid_q;
  logic [SLOT_W-1:0]     window_slot_q;
  logic [11:0]           window_moved_q;           // bits 18:7 of the step's position
  logic                  window_clk;
  logic [STRAW_W-1:0]    window_centre;
  logic [STRAW_W-1:0]    window_low;
  logic [STRAW_W-1:0]    window_high;
  logic                  window_split;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_q <= 1'b0;
    end else begin
      window_valid_q <= start_go & ~start_road;
    end
  end

  hdb_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (start_go),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_slot_q <= '0;
      window_moved_q <= '0;
    end else begin
      window_slot_q <= start_slot;
      window_moved_q <= start_moved;
    end
  end

  assign window_centre = centre_of(window_moved_q);
  assign {window_low, window_high} = straw_window(window_centre, slot_straw_halfwidth[window_slot_q]);
  assign window_split = window_low[10:4] != window_high[10:4];

  // CREDITS
  logic [PARTITIONS-1:0] credit_q;
  logic [CREDIT_W-1:0]   credit_count_q [PARTITIONS];
  logic [PARTITIONS-1:0] credit_available;

  // ISSUE
  // One request a cycle over all partitions. The first request of a new step leaves straight from the window
  // stage when every partition has a credit, which is decided without waiting for the window's partition.
  // Otherwise the lowest waiting slot goes first, which is fair because a slot asks for at most two requests
  // a step. The second half of a window that lies in another partition waits for the first half's last
  // result, so that a slot never gets two results in one cycle. A waiting request works its window out
  // again from the step's centre.
  logic [HALVES-1:0]     issue_eligible;
  logic                  issue_waiting;
  logic [HALF_W-1:0]     issue_pick;
  logic [SLOT_W-1:0]     issue_slot;
  logic                  issue_second;
  logic [STRAW_W-1:0]    issue_centre;
  logic [STRAW_W-1:0]    issue_low;
  logic [STRAW_W-1:0]    issue_high;
  logic [3:0]            issue_first_width;
  logic                  direct_go;
  logic [3:0]            direct_width;
  logic                  issue_go;
  logic [HALF_W-1:0]     issue_half;
  logic [1:0]            issue_target;
  logic [LAYER_W-1:0]    issue_layer;
  logic [STRAW_W-1:0]    issue_straw_start;
  logic [3:0]            issue_straw_width;
  logic [DRIFT_W-1:0]    issue_drift_start;
  logic [7:0]            issue_drift_width;
  logic [DRIFT_W-1:0]    direct_drift_start;
  logic [7:0]            direct_drift_width;
  logic [DRIFT_W-1:0]    waiting_drift_start;
  logic [7:0]            waiting_drift_width;

  for (genvar s = 0; s < SLOTS; s++) begin : g_eligible
    logic stepping;
    logic crossing;
    assign stepping = (slot_phase[s] == STEP) & ~slot_retired[s];
    assign crossing = slot_target[2*s+1] != slot_target[2*s];
    assign issue_eligible[2*s] = stepping & slot_need[s][0] & credit_available[slot_target[2*s]];
    assign issue_eligible[2*s+1] = stepping & slot_need[s][1] & credit_available[slot_target[2*s+1]]
                                 & (~crossing | ~(slot_need[s][0] | slot_out[s][0]));
  end

  // Waiting requests
  assign issue_waiting = issue_eligible != '0;
  assign issue_pick = HALF_W'(lowest_set(16'(issue_eligible)));
  assign issue_slot = issue_pick[HALF_W-1:1];
  assign issue_second = issue_pick[0];
  assign issue_centre = slot_centre[issue_slot];
  assign {issue_low, issue_high} = straw_window(issue_centre, slot_straw_halfwidth[issue_slot]);
  assign issue_first_width = slot_split[issue_slot] ? ~issue_low[3:0] : issue_high[3:0] - issue_low[3:0];
  assign {waiting_drift_start, waiting_drift_width} = drift_window(slot_drift_centre[issue_slot],
                                                                   slot_drift_halfwidth[issue_slot]);

  // First request of the step in the window stage
  assign direct_go = window_valid_q & ~slot_retired[window_slot_q] & (&credit_available);
  assign direct_width = window_split ? ~window_low[3:0] : window_high[3:0] - window_low[3:0];
  assign {direct_drift_start, direct_drift_width} = drift_window(slot_drift_centre[window_slot_q],
                                                                 slot_drift_halfwidth[window_slot_q]);

  assign issue_go = direct_go | issue_waiting;

  always_comb begin
    if (direct_go) begin
      issue_half = {window_slot_q, 1'b0};
      issue_target = window_low[10:9];
      issue_layer = slot_layer[window_slot_q] + 1'b1;
      issue_straw_start = window_low;
      issue_straw_width = direct_width;
      issue_drift_start = direct_drift_start;
      issue_drift_width = direct_drift_width;
    end else begin
      issue_half = issue_pick;
      issue_target = slot_target[issue_pick];
      issue_layer = slot_layer[issue_slot] + 1'b1;
      issue_straw_start = issue_second ? {issue_high[10:4], 4'd0} : issue_low;
      issue_straw_width = issue_second ? issue_high[3:0] : issue_first_width;
      issue_drift_start = waiting_drift_start;
      issue_drift_width = waiting_drift_width;
    end
  end

  // LINK REGISTERS
  // One issue register serves all four partitions, because only one request leaves a cycle. The epoch is
  // the open one's register itself: it holds still from the open, which comes before any seed of the
  // timeslice is taken, to the close, after which no request is issued.
  logic [PARTITIONS-1:0] request_valid_q;
  logic [HALF_W-1:0]     request_tag_q;
  logic [LAYER_W-1:0]    request_layer_q;
  logic [STRAW_W-1:0]    request_straw_start_q;
  logic [3:0]            request_straw_width_q;
  logic [DRIFT_W-1:0]    request_drift_start_q;
  logic [7:0]            request_drift_width_q;
  logic                  request_clk;
  logic [PARTITIONS-1:0] result_valid_q;
  logic [HALF_W-1:0]     result_tag [PARTITIONS];
  logic [PARTITIONS-1:0] result_last;
  logic [PARTITIONS-1:0] result_retired;
  logic [PARTITIONS-1:0] result_found;
  logic [3:0]            result_straw [PARTITIONS];     // low bits of the hit's straw
  logic [7:0]            result_drift [PARTITIONS];     // low bits of the hit's drift time

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= '0;
      credit_q <= '0;
      result_valid_q <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        request_valid_q[p] <= issue_go & (issue_target == 2'(p));
      end
      credit_q <= req_credit;
      result_valid_q <= res_valid;
    end
  end

  hdb_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (issue_go),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_tag_q <= '0;
      request_layer_q <= '0;
      request_straw_start_q <= '0;
      request_straw_width_q <= '0;
      request_drift_start_q <= '0;
      request_drift_width_q <= '0;
    end else begin
      request_tag_q <= issue_half;
      request_layer_q <= issue_layer;
      request_straw_start_q <= issue_straw_start;
      request_straw_width_q <= issue_straw_width;
      request_drift_start_q <= issue_drift_start;
      request_drift_width_q <= issue_drift_width;
    end
  end

  assign req_valid = request_valid_q;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_link
    logic                  result_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [RES_W-1:0]      link_result;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [HALF_W-1:0]     tag_q;
    logic                  last_q;
    logic                  retired_q;
    logic                  found_q;
    logic [3:0]            straw_q;
    logic [7:0]            drift_q;

    assign req_data[p*REQ_W +: REQ_W] = {(6 - HALF_W)'(0), request_tag_q, open_epoch, request_layer_q,
                                         request_straw_start_q, request_straw_width_q, request_drift_start_q,
                                         request_drift_width_q};

    // Only the fields that the merge reads are taken in.
    assign link_result = res_data[p*RES_W +: RES_W];

    hdb_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (res_valid[p]),
      .test_mode (test_mode),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_q <= '0;
        last_q <= 1'b0;
        retired_q <= 1'b0;
        found_q <= 1'b0;
        straw_q <= '0;
        drift_q <= '0;
      end else begin
        tag_q <= link_result[58 +: HALF_W];
        last_q <= link_result[57];
        retired_q <= link_result[56];
        found_q <= link_result[55];
        straw_q <= link_result[13:10];
        drift_q <= link_result[7:0];
      end
    end

    assign result_tag[p] = tag_q;
    assign result_last[p] = last_q;
    assign result_retired[p] = retired_q;
    assign result_found[p] = found_q;
    assign result_straw[p] = straw_q;
    assign result_drift[p] = drift_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_count_q[p] <= '0;
      end else begin
        credit_count_q[p] <= credit_count_q[p] + CREDIT_W'(credit_q[p])
                           - CREDIT_W'(issue_go && issue_target == 2'(p));
      end
    end

    assign credit_available[p] = credit_count_q[p] != '0;
  end

  // SLOTS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  heading;
    logic                  moving;
    logic                  claiming;
    logic                  entering;
    logic                  loading;
    logic                  starting;
    logic                  windowing;
    logic                  issue_first;
    logic                  issue_other;
    logic                  leaving;
    logic [PARTITIONS-1:0] match;
    logic                  merge_any;
    logic                  merge_found;
    logic                  merge_last;
    logic                  merge_retired;
    logic                  merge_second;
    logic [3:0]            merge_straw;
    logic [7:0]            merge_drift;
    logic [3:0]            straw_offset;
    logic [7:0]            drift_offset;
    logic [2:0]            straw_distance;
    logic [6:0]            drift_distance;
    logic [KEY_W-1:0]      merge_key;
    logic                  merge_better;
    logic                  index_clk;
    logic                  seed_clk;
    logic                  walk_clk;
    logic                  mask_clk;
    logic                  centre_clk;
    logic                  key_clk;
    phase_t                phase_q;
    logic                  marked_q;
    logic [INDEX_W-1:0]    index_q;
    logic [18:0]           position_q;
    logic [LAYER_W-1:0]    layer_q;
    logic [31:0]           mask_q;
    logic [LAYER_W-1:0]    last_layer_q;
    logic [13:0]           slope_q;
    logic [DRIFT_W-1:0]    drift_centre_q;
    logic [6:0]            drift_halfwidth_q;
    logic [2:0]            straw_halfwidth_q;
    logic                  recentre_q;
    logic [STRAW_W-1:0]    centre_q;
    logic                  split_q;
    logic [1:0]            first_target_q;
    logic [1:0]            second_target_q;
    logic [KEY_W-1:0]      key_q;
    logic                  found_q;
    logic                  retired_q;
    logic                  result_retired_q;
    logic [1:0]            need_q;
    logic [1:0]            out_q;

    assign heading = head_read & (entry_slot == SLOT_W'(s));
    assign claiming = seed_claim & (dead_slot == SLOT_W'(s));
    assign moving = tail_read & (dead_slot == SLOT_W'(s));
    assign entering = heading | moving | (claim_read & (claim_slot == SLOT_W'(s)));
    assign loading = entry_load & (read2_slot_q == SLOT_W'(s));
    assign starting = start_go & (start_slot == SLOT_W'(s));
    assign windowing = window_valid_q & (window_slot_q == SLOT_W'(s));
    assign issue_first = issue_go & (issue_half == HALF_W'(2 * s));
    assign issue_other = issue_go & (issue_half == HALF_W'(2 * s + 1));
    assign leaving = slot_take & (read2_slot_q == SLOT_W'(s));

    // Phase
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_q <= FREE;
      end else if (entering) begin
        phase_q <= ENTER;
      end else if (claiming) begin
        phase_q <= CLAIM;
      end else if (loading) begin
        phase_q <= READY;
      end else if (starting) begin
        phase_q <= start_road ? ROAD : WINDOW;
      end else if (windowing) begin
        phase_q <= STEP;
      end else if (slot_road_read && road_slot == SLOT_W'(s)) begin
        phase_q <= FETCH;
      end else if (leaving) begin
        phase_q <= FREE;
      end
    end

    // Placeholder mark
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        marked_q <= 1'b0;
      end else if (write_skip && slot_holds_write[s]) begin
        marked_q <= 1'b1;
      end else if (slot_marks_retire[s] || (retract && slot_marks_tail[s])) begin
        marked_q <= 1'b0;
      end else if (heading) begin
        marked_q <= ~leaves_ring;
      end
    end

    // Entry and the seed's own fields
    hdb_clock_gate u_index_gate (
      .clk       (clk),
      .enable    (heading),
      .test_mode (test_mode),
      .gated_clk (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n) begin
        index_q <= '0;
      end else begin
        index_q <= head_q[INDEX_W-1:0];
      end
    end

    hdb_clock_gate u_seed_gate (
      .clk       (clk),
      .enable    (loading),
      .test_mode (test_mode),
      .gated_clk (seed_clk)
    );

    always_ff @(posedge seed_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_layer_q <= '0;
        slope_q <= '0;
        drift_centre_q <= '0;
        drift_halfwidth_q <= '0;
        straw_halfwidth_q <= '0;
        recentre_q <= 1'b0;
      end else begin
        last_layer_q <= stored_seed[58:54];
        slope_q <= stored_seed[34:21];
        drift_centre_q <= stored_seed[20:11];
        drift_halfwidth_q <= stored_seed[10:4];
        straw_halfwidth_q <= stored_seed[3:1];
        recentre_q <= stored_seed[0];
      end
    end

    // Walk state
    hdb_clock_gate u_walk_gate (
      .clk       (clk),
      .enable    (loading | starting),
      .test_mode (test_mode),
      .gated_clk (walk_clk)
    );

    always_ff @(posedge walk_clk or negedge rst_n) begin
      if (!rst_n) begin
        position_q <= '0;
        layer_q <= '0;
      end else begin
        position_q <= load_position;
        layer_q <= load_layer;
      end
    end

    hdb_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (loading | (starting & (start_bit != '0))),
      .test_mode (test_mode),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_q <= '0;
      end else begin
        mask_q <= loading ? '0 : mask_q | start_bit;
      end
    end

    // Step under way
    hdb_clock_gate u_centre_gate (
      .clk       (clk),
      .enable    (windowing),
      .test_mode (test_mode),
      .gated_clk (centre_clk)
    );

    always_ff @(posedge centre_clk or negedge rst_n) begin
      if (!rst_n) begin
        centre_q <= '0;
        split_q <= 1'b0;
        first_target_q <= '0;
        second_target_q <= '0;
      end else begin
        centre_q <= window_centre;
        split_q <= window_split;
        first_target_q <= window_low[10:9];
        second_target_q <= window_split ? window_high[10:9] : window_low[10:9];
      end
    end

    // Results for this slot, taken straight from the input registers
    always_comb begin
      merge_found = 1'b0;
      merge_last = 1'b0;
      merge_retired = 1'b0;
      merge_second = 1'b0;
      merge_straw = '0;
      merge_drift = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        match[p] = result_valid_q[p] & (result_tag[p][HALF_W-1:1] == SLOT_W'(s));
        if (match[p]) begin
          merge_found = merge_found | result_found[p];
          merge_last = merge_last | result_last[p];
          merge_retired = merge_retired | result_retired[p];
          merge_second = merge_second | result_tag[p][0];
          merge_straw = merge_straw | result_straw[p];
          merge_drift = merge_drift | result_drift[p];
        end
      end
    end

    // RANK
    // A hit lies within the half widths of the centre, at most 7 straws and 127 drift counts away, so
    // the low bits of the differences are exact signed offsets.
    assign straw_offset = merge_straw - centre_q[3:0];
    assign drift_offset = merge_drift - drift_centre_q[7:0];
    assign straw_distance = straw_offset[3] ? 3'(-straw_offset) : straw_offset[2:0];
    assign drift_distance = drift_offset[7] ? 7'(-drift_offset) : drift_offset[6:0];
    assign merge_key = {straw_distance, drift_distance, ~straw_offset[3] & (straw_offset != '0),
                        ~drift_offset[7] & (drift_offset != '0)};
    assign merge_any = match != '0;
    assign merge_better = merge_any & merge_found & (~found_q | (merge_key < key_q));

    hdb_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (merge_better),
      .test_mode (test_mode),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk or negedge rst_n) begin
      if (!rst_n) begin
        key_q <= '0;
      end else begin
        key_q <= merge_key;
      end
    end

    // Step control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        found_q <= 1'b0;
        retired_q <= 1'b0;
        result_retired_q <= 1'b0;
        need_q <= '0;
        out_q <= '0;
      end else begin
        if (claiming) begin
          retired_q <= seed_retired | close;
        end else if (heading || moving) begin
          retired_q <= close;
        end else begin
          retired_q <= retired_q | close;
        end

        if (windowing) begin
          found_q <= 1'b0;
          result_retired_q <= 1'b0;
          need_q <= {window_split, ~issue_first};
        end else begin
          if (merge_better) begin
            found_q <= 1'b1;
          end
          if (merge_any && merge_retired) begin
            result_retired_q <= 1'b1;
          end
          if (issue_first) begin
            need_q[0] <= 1'b0;
          end
          if (issue_other) begin
            need_q[1] <= 1'b0;
          end
        end

        if (issue_first) begin
          out_q[0] <= 1'b1;
        end else if (merge_any && merge_last && !merge_second) begin
          out_q[0] <= 1'b0;
        end
        if (issue_other) begin
          out_q[1] <= 1'b1;
        end else if (merge_any && merge_last && merge_second) begin
          out_q[1] <= 1'b0;
        end
      end
    end

    assign slot_phase[s] = phase_q;
    assign slot_marked[s] = marked_q;
    assign slot_index[s] = index_q;
    assign slot_position[s] = position_q;
    assign slot_layer[s] = layer_q;
    assign slot_mask[s] = mask_q;
    assign slot_last_layer[s] = last_layer_q;
    assign slot_slope[s] = slope_q;
    assign slot_drift_centre[s] = drift_centre_q;
    assign slot_drift_halfwidth[s] = drift_halfwidth_q;
    assign slot_straw_halfwidth[s] = straw_halfwidth_q;
    assign slot_recentre[s] = recentre_q;
    assign slot_centre[s] = centre_q;
    assign slot_split[s] = split_q;
    assign slot_target[2*s] = first_target_q;
    assign slot_target[2*s+1] = second_target_q;
    assign slot_key[s] = key_q;
    assign slot_found[s] = found_q;
    assign slot_retired[s] = retired_q;
    assign slot_result_retired[s] = result_retired_q;
    assign slot_need[s] = need_q;
    assign slot_out[s] = out_q;
  end

  // LATENCY
  // Each request half counts the cycles from its issue register on, up to 255, and stops at its first result
  // in the input register, which gives the latency.
  logic [7:0]            latency_max;
  logic [7:0]            max_latency_q;

  for (genvar h = 0; h < HALVES; h++) begin : g_count
    logic       issued;
    logic       first_seen;
    logic       seen_q;
    logic       count_clk;
    logic [7:0] count_q;

    assign issued = issue_go & (issue_half == HALF_W'(h));

    always_comb begin
      first_seen = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (result_valid_q[p] && result_tag[p] == HALF_W'(h)) begin
          first_seen = 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seen_q <= 1'b0;
      end else if (issued) begin
        seen_q <= 1'b0;
      end else if (first_seen) begin
        seen_q <= 1'b1;
      end
    end

    hdb_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (issued | (~seen_q & ~&count_q)),
      .test_mode (test_mode),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (issued) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    assign half_count[h] = count_q;
    assign half_seen[h] = seen_q;
  end

  // A latency is at least 6, so 0 stands for none.
  logic [7:0]            latency_q [PARTITIONS];
  logic [7:0]            latency_low;
  logic [7:0]            latency_high;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_latency
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        latency_q[p] <= '0;
      end else if (result_valid_q[p] && !half_seen[result_tag[p]]) begin
        latency_q[p] <= half_count[result_tag[p]];
      end else begin
        latency_q[p] <= '0;
      end
    end
  end

  assign latency_low = (latency_q[1] > latency_q[0]) ? latency_q[1] : latency_q[0];
  assign latency_high = (latency_q[3] > latency_q[2]) ? latency_q[3] : latency_q[2];
  assign latency_max = (latency_high > latency_low) ? latency_high : latency_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_latency_q <= '0;
    end else if (clear) begin
      max_latency_q <= '0;
    end else if (latency_max > max_latency_q) begin
      max_latency_q <= latency_max;
    end
  end

  // ROAD
  // The road is offered while the store's read registers hold its words: a walk's road with the slot's state,
  // a retired entry's road from the seed alone. The slot or the entry is freed when the road output takes it.
  // A retired seed without steps gives a complete road.
  logic [ROAD_W-1:0]     walk_road;
  logic [ROAD_W-1:0]     ring_road;
  logic [SLOT_W-1:0]     road_from;

  assign road_from = read2_slot_q;
  assign walk_road = {stored_seed[95:64], slot_layer[road_from] < slot_last_layer[road_from], 5'd0,
                      slot_layer[road_from], slot_mask[road_from], slot_position[road_from], stored_seed[34:1]};

  assign ring_road = seed_road(stored_seed, stored_seed[58:54] > stored_seed[63:59]);
  assign road_valid = road_offer;
  assign road_data = (read2_kind_q == READ_SLOT_ROAD) ? walk_road : ring_road;
  assign road_urgent = road_offer & ((slot_wants_road != '0) | (slot_claims != '0)
                                    | (head_waiting & (slot_is_free != '0)));

  // COUNTERS
  logic                  steps_clk;
  logic                  roads_clk;
  logic [31:0]           steps_q;
  logic [31:0]           roads_q;

  hdb_clock_gate u_steps_gate (
    .clk       (clk),
    .enable    (clear | (start_go & start_apply & ~&steps_q)),
    .test_mode (test_mode),
    .gated_clk (steps_clk)
  );

  always_ff @(posedge steps_clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_q <= '0;
    end else if (clear) begin
      steps_q <= '0;
    end else begin
      steps_q <= steps_q + 1'b1;
    end
  end

  hdb_clock_gate u_roads_gate (
    .clk       (clk),
    .enable    (clear | (road_take & ~&roads_q)),
    .test_mode (test_mode),
    .gated_clk (roads_clk)
  );

  always_ff @(posedge roads_clk or negedge rst_n) begin
    if (!rst_n) begin
      roads_q <= '0;
    end else if (clear) begin
      roads_q <= '0;
    end else begin
      roads_q <= roads_q + 1'b1;
    end
  end

  assign steps = steps_q;
  assign roads = roads_q;
  assign max_latency = max_latency_q;

endmodule
