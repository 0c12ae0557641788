// Insert pipeline of one bucket bank: hit queue, fill steps and bucket read-modify-write.
module hdb_insert_bank
  import hdb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [1:0]           partition_index,
  input  logic                 closed_busy,       // a lookup port holds a request of a closed epoch

  // HIT QUEUE
  input  logic                 push,
  input  logic [HIT_W-1:0]     push_hit,
  output logic                 queue_full,
  input  logic                 boundary_push,
  input  logic [EPOCH_W-1:0]   boundary_epoch,
  output logic                 boundary_full,

  // FILL
  input  logic                 pass_enable,       // no bank is still in the fill before this one
  output logic                 passed,            // one-cycle pulse: every hit before a boundary is written
  output logic [EPOCH_W-1:0]   passed_epoch,      // epoch of the fill that starts with the pulse
  output logic [1:0]           fill_sequence,     // boundaries passed, modulo 4
  output logic [EPOCH_W-1:0]   fill_epoch,
  output logic                 swept,             // the clearing sweep after reset is done

  // BANK ARBITER
  output logic                 bank_req,
  output logic                 bank_write,
  output logic [BUCKET_AW-1:0] bank_addr,
  output logic [BUCKET_W-1:0]  bank_wdata,
  input  logic                 bank_grant,
  input  logic [BUCKET_W-1:0]  bank_rdata,

  // POOL ALLOCATION
  output logic                 chain_request,
  input  logic [6:0]           pool_index,
  input  logic                 pool_available,

  // POOL WRITES, of the bank's own fill
  output logic                 pool_valid,
  output logic [6:0]           pool_entry_index,
  output logic [HIT_W-1:0]     pool_entry_hit,
  output logic [7:0]           pool_entry_next,
  input  logic                 pool_pop,

  // STATUS
  output logic                 inserted,
  output logic                 dropped
);

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_AW = $clog2(QUEUE_DEPTH);
  localparam int BOUNDARY_DEPTH = 2;
  localparam int SLOTS = 4;
  localparam int SLOT_AW = $clog2(SLOTS);
  localparam int POOL_DEPTH = 4;
  localparam int POOL_QUEUE_AW = $clog2(POOL_DEPTH);

  // Straw bits 10:9 of each slot
  localparam int SLOT0_RANGE = 12 + 19;
  localparam int SLOT1_RANGE = 38 + 19;

  typedef enum logic [1:0] {
    SWEEP = 2'd0,
    RUN   = 2'd1,
    WAIT  = 2'd2,                                   // for the lookups of the closed epoch to end
    SCRUB = 2'd3
  } fill_state_t;

  typedef enum logic [1:0] {
    FRESH = 2'd0,                                   // bucket of another epoch
    SLOT0 = 2'd1,
    SLOT1 = 2'd2,
    CHAIN = 2'd3
  } action_t;

  typedef enum logic [1:0] {
    FROM_SRAM  = 2'd0,
    FROM_SLOT  = 2'd1,                              // a write waiting in the buffer
    FROM_LAST  = 2'd2,                              // the merge that finished last cycle
    FROM_MERGE = 2'd3                               // the merge one stage ahead
  } source_t;

  function automatic logic slot_empty(input logic [1:0] slot_partition, input logic [1:0] partition);
    return slot_partition != partition;
  endfunction

  fill_state_t         state_q;
  logic [EPOCH_W-1:0]  fill_epoch_q;
  logic [BUCKET_W-1:0] empty_bucket;

  assign empty_bucket = {empty_slot(partition_index), empty_slot(partition_index), 8'h00, fill_epoch_q};

  // HIT QUEUE
  // Pointers carry a wrap bit, so that a boundary can name the queue position behind it.
  logic [HIT_W-1:0]  queue_entry [QUEUE_DEPTH];
  logic [QUEUE_AW:0] queue_write_q;
  logic [QUEUE_AW:0] queue_read_q;
  logic [QUEUE_AW:0] queue_count;
  logic              queue_pop;
  logic              queue_valid;
  logic [HIT_W-1:0]  queue_hit;
  logic [4:0]        queue_group;                 // straw[8:4]

  assign queue_count = queue_write_q - queue_read_q;
  assign queue_full = queue_count == (QUEUE_AW+1)'(QUEUE_DEPTH);
  assign queue_hit = queue_entry[queue_read_q[QUEUE_AW-1:0]];
  assign queue_group = queue_hit[18:14];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue_entry
    logic             entry_clk;
    logic [HIT_W-1:0] entry_q;

    hdb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (queue_write_q[QUEUE_AW-1:0] == QUEUE_AW'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_hit;
    end

    assign queue_entry[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
    end else begin
      if (push) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
    end
  end

  // BOUNDARY QUEUE
  logic [EPOCH_W-1:0] boundary_epoch_q [BOUNDARY_DEPTH];
  logic [QUEUE_AW:0]  boundary_position_q [BOUNDARY_DEPTH];
  logic               boundary_head_q;
  logic [1:0]         boundary_count_q;
  logic               boundary_tail;
  logic               boundary_pop;
  logic               boundary_next;               // the boundary is at the queue head

  assign boundary_tail = boundary_head_q + boundary_count_q[0];
  assign boundary_full = boundary_count_q == 2'(BOUNDARY_DEPTH);
  assign boundary_next = (boundary_count_q != '0) & (boundary_position_q[boundary_head_q] == queue_read_q);
  assign queue_valid = (queue_write_q != queue_read_q) & ~boundary_next;

  always_ff @(posedge clk) begin
    if (boundary_push) begin
      boundary_epoch_q[boundary_tail] <= boundary_epoch;
      boundary_position_q[boundary_tail] <= queue_write_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_head_q <= 1'b0;
      boundary_count_q <= '0;
    end else begin
      boundary_head_q <= boundary_head_q ^ boundary_pop;
      boundary_count_q <= boundary_count_q + 2'(boundary_push) - 2'(boundary_pop);
    end
  end

  // WRITE BUFFER
  // Merged buckets wait here in order for their write. Entries never change once written.
  logic [BUCKET_AW-1:0] slot_addr [SLOTS];
  logic [BUCKET_W-1:0]  slot_data [SLOTS];
  logic [SLOT_AW-1:0]   slot_age [SLOTS];
  logic [SLOT_AW-1:0]   slot_head_q;
  logic [SLOT_AW:0]     slot_count_q;
  logic [SLOT_AW-1:0]   slot_tail;
  logic [SLOTS-1:0]     slot_pending;
  logic [SLOTS-1:0]     slot_write;
  logic                 slot_granted;
  logic                 slot_append;
  logic [BUCKET_W-1:0]  merge_word;
  logic [BUCKET_AW-1:0] merge_addr;

  assign slot_tail = slot_head_q + slot_count_q[SLOT_AW-1:0];

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic                 entry_clk;
    logic [BUCKET_AW-1:0] addr_q;
    logic [BUCKET_W-1:0]  data_q;

    hdb_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write[i]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= merge_addr;
      data_q <= merge_word;
    end

    assign slot_age[i] = SLOT_AW'(i) - slot_head_q;
    assign slot_pending[i] = (SLOT_AW+1)'(slot_age[i]) < slot_count_q;
    assign slot_addr[i] = addr_q;
    assign slot_data[i] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_head_q <= '0;
      slot_count_q <= '0;
    end else begin
      if (slot_granted) begin
        slot_head_q <= slot_head_q + 1'b1;
      end
      if (slot_append & ~slot_granted) begin
        slot_count_q <= slot_count_q + 1'b1;
      end else if (~slot_append & slot_granted) begin
        slot_count_q <= slot_count_q - 1'b1;
      end
    end
  end

  // POOL WRITE QUEUE
  localparam int POOL_ENTRY_W = 7 + HIT_W + 8;

  logic [POOL_ENTRY_W-1:0]  pool_entry [POOL_DEPTH];
  logic [POOL_QUEUE_AW-1:0] pool_head_q;
  logic [POOL_QUEUE_AW:0]   pool_count_q;
  logic [POOL_QUEUE_AW-1:0] pool_tail;
  logic                     pool_push;
  logic [POOL_ENTRY_W-1:0]  pool_push_entry;

  assign pool_tail = pool_head_q + pool_count_q[POOL_QUEUE_AW-1:0];

  for (genvar i = 0; i < POOL_DEPTH; i++) begin : gen_pool_entry
    logic                    entry_clk;
    logic [POOL_ENTRY_W-1:0] entry_q;

    hdb_clock_gate u_gate (
      .clk       (clk),
      .enable    (pool_push & (pool_tail == POOL_QUEUE_AW'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= pool_push_entry;
    end

    assign pool_entry[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_head_q <= '0;
      pool_count_q <= '0;
    end else begin
      if (pool_pop) begin
        pool_head_q <= pool_head_q + 1'b1;
      end
      if (pool_push & ~pool_pop) begin
        pool_count_q <= pool_count_q + 1'b1;
      end else if (~pool_push & pool_pop) begin
        pool_count_q <= pool_count_q - 1'b1;
      end
    end
  end

  assign pool_valid = pool_count_q != '0;
  assign {pool_entry_index, pool_entry_hit, pool_entry_next} = pool_entry[pool_head_q];

  // CLEARING
  // The sweep after reset writes every row, a scrub the 32 rows of this fill in its half.
  logic                 clear_pending_q;
  logic                 clear_all_q;
  logic [BUCKET_AW-1:0] clear_addr_q;
  logic                 clear_last;
  logic                 load_clear;
  logic                 scrub_start;
  logic [1:0]           fill_count_q [2];           // fills of each half, modulo 4

  assign clear_last = clear_all_q ? (&clear_addr_q) : (&clear_addr_q[4:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending_q <= 1'b1;
      clear_all_q <= 1'b1;
      clear_addr_q <= '0;
    end else if (scrub_start) begin
      clear_pending_q <= 1'b1;
      clear_all_q <= 1'b0;
      clear_addr_q <= {fill_epoch_q[0], fill_count_q[fill_epoch_q[0]], 5'd0};
    end else if (load_clear) begin
      clear_pending_q <= ~clear_last;
      clear_addr_q <= clear_addr_q + 8'd1;
    end
  end

  // REQUEST REGISTER
  // One access a cycle goes to the arbiter: a clearing write, the oldest buffered write, or the
  // read of the next queued hit, which rides in the low bits of the data register.
  logic                 request_valid_q;
  logic                 request_write_q;
  logic                 request_slot_q;             // the write of the oldest slot
  logic [BUCKET_AW-1:0] request_addr_q;
  logic [BUCKET_W-1:0]  request_data_q;
  logic                 request_load;
  logic                 load_slot;
  logic                 load_read;
  logic [SLOT_AW-1:0]   next_slot;
  logic                 slot_in_request;
  logic                 slot_ready;
  logic                 read_ready;
  logic                 read_in_request;
  logic [2:0]           in_flight;
  logic                 r1_valid_q;
  logic                 m1_valid_q;
  logic                 m2_valid_q;
  logic [BUCKET_AW-1:0] load_addr;
  logic [BUCKET_W-1:0]  load_data;
  logic                 request_clk;

  // Every read holds a buffer entry and a pool queue entry from its load until its merge.
  assign read_in_request = request_valid_q & ~request_write_q;
  assign in_flight = 3'(read_in_request) + 3'(r1_valid_q) + 3'(m1_valid_q) + 3'(m2_valid_q);
  assign read_ready = (state_q == RUN) & queue_valid
                    & (4'(slot_count_q) + 4'(in_flight) < 4'(SLOTS))
                    & (4'(pool_count_q) + 4'(in_flight) < 4'(POOL_DEPTH));

  // The register loads only when it is empty or granted, so a slot write in it is always the
  // one leaving, and the next slot follows from flops alone, without waiting for the grant.
  assign request_load = ~request_valid_q | bank_grant;
  assign slot_granted = request_valid_q & request_slot_q & bank_grant;
  assign slot_in_request = request_valid_q & request_slot_q;
  assign next_slot = slot_head_q + SLOT_AW'(slot_in_request);
  assign slot_ready = slot_count_q > (SLOT_AW+1)'(slot_in_request);
  assign load_clear = request_load & clear_pending_q;
  assign load_slot = request_load & ~clear_pending_q & slot_ready;
  assign load_read = request_load & ~clear_pending_q & ~slot_ready & read_ready;
  assign queue_pop = load_read;

  always_comb begin
    if (clear_pending_q) begin
      load_addr = clear_addr_q;
      load_data = empty_bucket;
    end else if (slot_ready) begin
      load_addr = slot_addr[next_slot];
      load_data = slot_data[next_slot];
    end else begin
      load_addr = {fill_epoch_q[0], hash_row(hit_layer(queue_hit), queue_group)};
      load_data = {{(BUCKET_W-HIT_W){1'b0}}, queue_hit};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_write_q <= 1'b0;
      request_slot_q <= 1'b0;
    end else if (request_load) begin
      request_valid_q <= load_clear | load_slot | load_read;
      request_write_q <= load_clear | load_slot;
      request_slot_q <= load_slot;
    end
  end

  hdb_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_load),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr_q <= load_addr;
    request_data_q <= load_data;
  end

  assign bank_req = request_valid_q;
  assign bank_write = request_write_q;
  assign bank_addr = request_addr_q;
  assign bank_wdata = request_data_q;

  // R1: BUCKET SOURCE
  // The read's own data misses every write granted after it. The newest copy of the bucket is,
  // in order: the merge one stage ahead, the merge that finishes this cycle, the youngest
  // waiting write of it, and last the SRAM.
  logic [BUCKET_AW-1:0] r1_addr_q;
  logic [HIT_W-1:0]     r1_hit_q;
  logic                 read_granted;
  logic [SLOTS-1:0]     slot_match;
  source_t              r1_source;
  logic [SLOT_AW-1:0]   r1_slot;
  logic [BUCKET_AW-1:0] m1_addr_q;
  logic [BUCKET_AW-1:0] m2_addr_q;

  assign read_granted = bank_grant & ~request_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= read_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      r1_addr_q <= request_addr_q;
      r1_hit_q <= request_data_q[HIT_W-1:0];
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : gen_match
    assign slot_match[i] = slot_pending[i] & (slot_addr[i] == r1_addr_q);
  end

  always_comb begin
    r1_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_match[i] & (~slot_match[r1_slot] | (slot_age[i] > slot_age[r1_slot]))) begin
        r1_slot = SLOT_AW'(i);
      end
    end
    if (m1_valid_q & (m1_addr_q == r1_addr_q)) begin
      r1_source = FROM_MERGE;
    end else if (m2_valid_q & (m2_addr_q == r1_addr_q)) begin
      r1_source = FROM_LAST;
    end else if (|slot_match) begin
      r1_source = FROM_SLOT;
    end else begin
      r1_source = FROM_SRAM;
    end
  end

  // M1: CLASSIFY
  logic [HIT_W-1:0]    m1_hit_q;
  source_t             m1_source_q;
  logic [SLOT_AW-1:0]  m1_slot_q;
  logic [BUCKET_W-1:0] m1_bucket;
  logic                m1_other_epoch;
  action_t             m1_action;
  logic [BUCKET_W-1:0] last_word_q;
  action_t             m2_action_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid_q <= 1'b0;
    end else begin
      m1_valid_q <= r1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid_q) begin
      m1_addr_q <= r1_addr_q;
      m1_hit_q <= r1_hit_q;
      m1_source_q <= r1_source;
      m1_slot_q <= r1_slot;
    end
  end

  always_comb begin
    case (m1_source_q)
      FROM_SLOT: m1_bucket = slot_data[m1_slot_q];
      FROM_LAST: m1_bucket = last_word_q;
      default:   m1_bucket = bank_rdata;
    endcase
  end

  assign m1_other_epoch = m1_bucket[EPOCH_W-1:0] != fill_epoch_q;

  // Behind a merge of the same bucket the action follows from that merge's action, because
  // the slots fill in order: slot 0, then slot 1, then the chain.
  always_comb begin
    if (m1_source_q == FROM_MERGE) begin
      if ((m2_action_q == FRESH) | (m2_action_q == SLOT0)) begin
        m1_action = SLOT1;
      end else begin
        m1_action = CHAIN;
      end
    end else if (m1_other_epoch) begin
      m1_action = FRESH;
    end else if (slot_empty(m1_bucket[SLOT0_RANGE +: 2], partition_index)) begin
      m1_action = SLOT0;
    end else if (slot_empty(m1_bucket[SLOT1_RANGE +: 2], partition_index)) begin
      m1_action = SLOT1;
    end else begin
      m1_action = CHAIN;
    end
  end

  // M2: MERGE
  logic [HIT_W-1:0]    m2_hit_q;
  logic [BUCKET_W-1:0] m2_bucket_q;
  logic                m2_from_merge_q;
  logic [BUCKET_W-1:0] m2_bucket;
  logic                m2_write;
  logic                m2_clk;
  logic                last_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid_q <= 1'b0;
    end else begin
      m2_valid_q <= m1_valid_q;
    end
  end

  hdb_clock_gate u_m2_gate (
    .clk       (clk),
    .enable    (m1_valid_q),
    .test_mode (test_mode),
    .gated_clk (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_addr_q <= m1_addr_q;
    m2_hit_q <= m1_hit_q;
    m2_action_q <= m1_action;
    m2_bucket_q <= m1_bucket;
    m2_from_merge_q <= m1_source_q == FROM_MERGE;
  end

  assign m2_bucket = m2_from_merge_q ? last_word_q : m2_bucket_q;

  always_comb begin
    case (m2_action_q)
      FRESH:   merge_word = {empty_slot(partition_index), m2_hit_q, 8'h00, fill_epoch_q};
      SLOT0:   merge_word = {m2_bucket[63:38], m2_hit_q, m2_bucket[11:0]};
      SLOT1:   merge_word = {m2_hit_q, m2_bucket[37:0]};
      default: merge_word = pool_available ? {m2_bucket[63:12], 1'b1, pool_index, m2_bucket[3:0]}
                                           : m2_bucket;
    endcase
  end

  assign chain_request = m2_valid_q & (m2_action_q == CHAIN);
  assign m2_write = m2_valid_q & ((m2_action_q != CHAIN) | pool_available);
  assign slot_append = m2_write;
  assign merge_addr = m2_addr_q;

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot_write
    assign slot_write[i] = m2_write & (slot_tail == SLOT_AW'(i));
  end

  assign pool_push = chain_request & pool_available;
  assign pool_push_entry = {pool_index, m2_hit_q, m2_bucket[11:4]};

  // The last merge result stays readable for the two merges behind it.
  hdb_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (m2_valid_q),
    .test_mode (test_mode),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_word_q <= merge_word;
  end

  // FILL CONTROL
  // A boundary waits at the queue head until every earlier hit of this bank is written and no
  // other bank is still in the fill before. The new fill then waits for the lookups of the
  // closed epoch, scrubs its 32 rows and reads on.
  logic       drained;
  logic       clear_busy;
  logic [1:0] fill_sequence_q;

  assign drained = ~request_valid_q & ~r1_valid_q & ~m1_valid_q & ~m2_valid_q
                 & (slot_count_q == '0) & (pool_count_q == '0);
  assign boundary_pop = (state_q == RUN) & boundary_next & drained & pass_enable;
  assign scrub_start = (state_q == WAIT) & ~closed_busy;
  assign clear_busy = clear_pending_q | (request_valid_q & request_write_q & ~request_slot_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= SWEEP;
      fill_epoch_q <= '0;
      fill_sequence_q <= '0;
      fill_count_q[0] <= '0;
      fill_count_q[1] <= '0;
    end else begin
      case (state_q)
        RUN: begin
          if (boundary_pop) begin
            state_q <= WAIT;
            fill_epoch_q <= boundary_epoch_q[boundary_head_q];
            fill_sequence_q <= fill_sequence_q + 2'd1;
          end
        end
        WAIT: begin
          if (scrub_start) begin
            state_q <= SCRUB;
            fill_count_q[fill_epoch_q[0]] <= fill_count_q[fill_epoch_q[0]] + 2'd1;
          end
        end
        default: begin
          if (~clear_busy) begin
            state_q <= RUN;
          end
        end
      endcase
    end
  end

  assign passed = boundary_pop;
  assign passed_epoch = boundary_epoch_q[boundary_head_q];
  assign fill_sequence = fill_sequence_q;
  assign fill_epoch = fill_epoch_q;
  assign swept = state_q != SWEEP;

  // STATUS
  assign inserted = m2_write;
  assign dropped = chain_request & ~pool_available;

endmodule
