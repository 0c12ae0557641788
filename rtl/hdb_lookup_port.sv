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
  localparam int POINTER_W = INDEX_W + 1;         // index and lap bit
  localparam int OFFSET_W = 14;                   // straw[3:0] and drift of a hit in the window

  typedef logic [POINTER_W-1:0] pointer_t;

  typedef struct packed {
    logic [LAYER_W-1:0] layer;
    logic [STRAW_W-1:0] straw_start;
    logic [3:0]         straw_width;
    logic [DRIFT_W-1:0] drift_start;
    logic [7:0]         drift_width;
  } window_t;

  typedef struct packed {
    logic [5:0]         tag;
    logic [EPOCH_W-1:0] epoch;
    window_t            window;
  } request_t;

  typedef enum logic [1:0] {
    BUCKET_WAIT,
    SLOT_HOLD,
    CHAIN_WALK
  } head_state_t;

  typedef enum logic [1:0] {
    FROM_BUCKET,
    FROM_POOL,
    FROM_POINTER
  } pool_source_t;

  // HELPERS
  function automatic pointer_t next_pointer(input pointer_t pointer);
    if (pointer[INDEX_W-1:0] == INDEX_W'(ENTRIES - 1)) begin
      return {~pointer[INDEX_W], INDEX_W'(0)};
    end
    return pointer + POINTER_W'(1);
  endfunction

  // A bucket holds the hits of one straw group of a layer, so the straw window is compared inside
  // the group of its start. A window that runs into the next group finds that group in another bucket.
  // An empty slot lies outside the partition and so outside every window that the partition serves.
  // The window's last straw and drift are summed from the entry alone, so that a hit arriving late in
  // the cycle meets two compares side by side and no subtraction.
  function automatic logic in_window(input hit_t hit, input window_t window, input logic [4:0] straw_end,
                                     input logic [DRIFT_W:0] drift_end);
    logic [STRAW_W-1:0] straw;
    logic [DRIFT_W-1:0] drift;
    logic               matched;
    straw = hit_straw(hit);
    drift = hit_drift(hit);
    matched = hit_layer(hit) == window.layer;
    matched = matched && straw[10:4] == window.straw_start[10:4];
    matched = matched && straw[3:0] >= window.straw_start[3:0] && {1'b0, straw[3:0]} <= straw_end;
    matched = matched && drift >= window.drift_start && {1'b0, drift} <= drift_end;
    return matched;
  endfunction

  // REQUEST ENTRIES
  // The link from the engine takes the whole cycle, so each request goes straight into its entry,
  // which is the port's input register. Entries are served in order.
  request_t           entry_q [ENTRIES];
  logic [ENTRIES-1:0] entry_held;
  logic [ENTRIES-1:0] entry_open;
  pointer_t           write_pointer_q;
  logic               taken_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_open[i] = entry_q[i].epoch == open_epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_q[i] <= '0;
      end
    end else if (req_valid) begin
      entry_q[write_pointer_q[INDEX_W-1:0]] <= req_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      taken_q <= 1'b0;
    end else begin
      taken_q <= req_valid;
      if (req_valid) begin
        write_pointer_q <= next_pointer(write_pointer_q);
      end
    end
  end

  // HEAD ENTRY
  pointer_t         head_pointer_q;
  logic [INDEX_W-1:0] head_index;
  logic [EPOCH_W-1:0] head_epoch;
  window_t          head_window;
  logic             head_exists;
  logic             head_open;
  head_state_t      head_state_q;
  logic             finish;                       // the head's last result is made this cycle
  pointer_t         head_next;

  assign head_index = head_pointer_q[INDEX_W-1:0];
  assign head_epoch = entry_q[head_index].epoch;
  assign head_window = entry_q[head_index].window;
  assign head_exists = head_pointer_q != write_pointer_q;
  assign head_open = entry_open[head_index];
  assign head_next = finish ? next_pointer(head_pointer_q) : head_pointer_q;

  // Entries from the head up to the write pointer are held
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (head_pointer_q[INDEX_W] == write_pointer_q[INDEX_W]) begin
        entry_held[i] = INDEX_W'(i) >= head_index && INDEX_W'(i) < write_pointer_q[INDEX_W-1:0];
      end else begin
        entry_held[i] = INDEX_W'(i) >= head_index || INDEX_W'(i) < write_pointer_q[INDEX_W-1:0];
      end
    end
  end

  // BANK REQUEST REGISTER
  // Requests after the head are read ahead while the head waits for its bucket. A bucket that
  // arrives while the head still has results to give is dropped, and reading starts again from it.
  pointer_t             issue_pointer_q;
  logic [INDEX_W-1:0]   issue_index;
  logic [LAYER_W-1:0]   issue_layer;
  logic [4:0]           issue_group;
  logic                 issue_exists;
  logic                 issue_open;
  logic                 issue_allowed;
  logic                 issue_skip;
  logic                 issue_load;

  logic                 bank_valid_q;
  pointer_t             bank_pointer_q;
  logic [1:0]           bank_sel_q;
  logic [BUCKET_AW-1:0] bank_addr_q;
  logic                 bank_granted;
  logic                 bank_free;
  logic                 bank_closed;
  logic                 rewind;

  logic                 wait_valid_q;             // bucket in the macro
  pointer_t             wait_pointer_q;
  logic [1:0]           wait_bank_q;
  logic                 here_valid_q;             // bucket in the wrapper register
  pointer_t             here_pointer_q;
  logic [BANKS-1:0]     here_select_q;            // its bank, one bit a bank for the read mux

  assign issue_index = issue_pointer_q[INDEX_W-1:0];
  assign issue_layer = entry_q[issue_index].window.layer;
  assign issue_group = entry_q[issue_index].window.straw_start[8:4];
  assign issue_exists = issue_pointer_q != write_pointer_q;
  assign issue_open = entry_open[issue_index];
  assign issue_allowed = issue_pointer_q == head_pointer_q || head_state_q == BUCKET_WAIT;

  assign rewind = here_valid_q && !(here_pointer_q == head_pointer_q && head_state_q == BUCKET_WAIT);
  assign bank_granted = bank_valid_q && bank_grant;
  assign bank_free = !bank_valid_q || bank_granted;
  assign bank_closed = !entry_open[bank_pointer_q[INDEX_W-1:0]];
  assign issue_skip = issue_exists && !issue_open;
  assign issue_load = issue_exists && issue_open && issue_allowed && bank_free && !rewind;

  assign bank_req = bank_valid_q;
  assign bank_sel = bank_sel_q;
  assign bank_addr = bank_addr_q;

  // A release closes the epoch of a registered request one cycle before the register is cleared.
  // A read granted in that cycle returns a bucket that the port retires unread.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer_q <= '0;
      bank_valid_q <= 1'b0;
      bank_pointer_q <= '0;
      bank_sel_q <= '0;
      bank_addr_q <= '0;
    end else begin
      if (rewind) begin
        issue_pointer_q <= here_pointer_q;
      end else if (issue_skip || issue_load) begin
        issue_pointer_q <= next_pointer(issue_pointer_q);
      end
      if (rewind) begin
        bank_valid_q <= 1'b0;
      end else if (bank_free) begin
        bank_valid_q <= issue_load;
      end else if (bank_closed) begin
        bank_valid_q <= 1'b0;
      end
      if (issue_load) begin
        bank_pointer_q <= issue_pointer_q;
        bank_sel_q <= hash_bank(issue_layer, issue_group);
        bank_addr_q <= {entry_q[issue_index].epoch[0], hash_row(issue_layer, issue_group)};
      end
    end
  end

  // BUCKET ARRIVAL
  // The wrapper register shows the bucket two cycles after the grant and only for that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid_q <= 1'b0;
      wait_pointer_q <= '0;
      wait_bank_q <= '0;
      here_valid_q <= 1'b0;
      here_pointer_q <= '0;
      here_select_q <= BANKS'(1);
    end else begin
      wait_valid_q <= bank_granted && !rewind;
      wait_pointer_q <= bank_pointer_q;
      wait_bank_q <= bank_sel_q;
      here_valid_q <= wait_valid_q && !rewind;
      here_pointer_q <= wait_pointer_q;
      here_select_q <= BANKS'(1) << wait_bank_q;
    end
  end

  logic [BUCKET_W-1:0] bucket_word;
  logic                bucket_arrival;

  always_comb begin
    bucket_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      bucket_word = bucket_word | (bank_rdata[b*BUCKET_W +: BUCKET_W] & {BUCKET_W{here_select_q[b]}});
    end
  end
  assign bucket_arrival = here_valid_q && !rewind;

  // FILTER
  // The head either waits for its bucket or walks its chain, so slot 0 and the pool entry share
  // one filter.
  logic               walking;
  hit_t               first_hit;                  // slot 0, or the pool entry of a walk
  hit_t               slot_second;
  logic [EPOCH_W-1:0] word_epoch;
  logic               epoch_match;
  logic               window_here;                // the window lies in this partition
  logic [4:0]         window_straw_end;           // last straw of the window in its group
  logic [DRIFT_W:0]   window_drift_end;           // last drift of the window
  logic               first_in_window;
  logic               second_in_window;
  logic               bucket_chain;
  logic               pool_continue;

  assign walking = head_state_q == CHAIN_WALK;
  assign first_hit = walking ? pool_rdata[37:12] : bucket_word[37:12];
  assign slot_second = bucket_word[63:38];
  assign word_epoch = walking ? pool_rdata[3:0] : bucket_word[3:0];
  assign epoch_match = word_epoch == head_epoch;
  assign window_here = head_window.straw_start[10:9] == partition_index;
  assign window_straw_end = {1'b0, head_window.straw_start[3:0]} + {1'b0, head_window.straw_width};
  assign window_drift_end = {1'b0, head_window.drift_start} + (DRIFT_W + 1)'(head_window.drift_width);
  assign first_in_window = epoch_match && window_here
                           && in_window(first_hit, head_window, window_straw_end, window_drift_end);
  assign second_in_window = epoch_match && window_here
                            && in_window(slot_second, head_window, window_straw_end, window_drift_end);
  assign bucket_chain = epoch_match && bucket_word[11];
  assign pool_continue = epoch_match && pool_rdata[11];

  // POOL REQUEST REGISTER
  // The pool enable leaves a register, so the first read of a chain is requested in the cycle its
  // bucket arrives, before the head pointer is known, and each next read in the cycle its pool word
  // arrives. The address is taken from the arriving word. A read that finds no chain is discarded,
  // and a read that is not granted is requested again from the saved pointer.
  logic               pool_req_q;
  logic               pool_half_q;
  pool_source_t       pool_source_q;
  logic [6:0]         pool_pointer_q;
  logic               pool_wait_q;                // pool word in the macro
  logic               pool_here_q;                // pool word in the wrapper register
  logic [6:0]         pool_low;
  logic               pool_granted;
  logic               pool_useful;
  logic               first_ready;                // the word in the macro is an open bucket
  logic               first_read_head;            // ... of the head, which stays
  logic               first_read_next;            // ... of the entry after the head, which finishes
  logic               pool_req_stay;
  logic               pool_req_finish;
  pool_source_t       pool_source_stay;
  pool_source_t       pool_source_finish;

  always_comb begin
    case (pool_source_q)
      FROM_BUCKET: pool_low = bucket_word[10:4];
      FROM_POOL:   pool_low = pool_rdata[10:4];
      default:     pool_low = pool_pointer_q;
    endcase
  end

  assign pool_req = pool_req_q;
  assign pool_addr = {pool_half_q, pool_low};
  assign pool_granted = pool_req_q && pool_grant;


  always_comb begin
    case (pool_source_q)
      FROM_BUCKET: pool_useful = bucket_arrival && bucket_chain;
      FROM_POOL:   pool_useful = pool_here_q && pool_continue;
      default:     pool_useful = 1'b1;
    endcase
  end

  // The first read of a chain follows the bucket of the next head, so it is found for both heads
  // that the cycle may end with, and the head's finish, the latest signal, chooses between them.
  // A finishing head also stops its own pool reads and asks none again.
  assign first_ready = wait_valid_q && !rewind && entry_open[wait_pointer_q[INDEX_W-1:0]];
  assign first_read_head = first_ready && wait_pointer_q == head_pointer_q;
  assign first_read_next = first_ready && wait_pointer_q == next_pointer(head_pointer_q);
  assign pool_req_finish = first_read_next;
  assign pool_req_stay = first_read_head || pool_wait_q
                         || (!pool_granted
                             && ((bucket_arrival && bucket_chain)
                                 || (pool_here_q && pool_continue)
                                 || (pool_req_q && pool_source_q == FROM_POINTER)));
  assign pool_source_finish = first_read_next ? FROM_BUCKET : FROM_POINTER;
  assign pool_source_stay = first_read_head ? FROM_BUCKET : pool_wait_q ? FROM_POOL : FROM_POINTER;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_req_q <= 1'b0;
      pool_half_q <= 1'b0;
      pool_source_q <= FROM_BUCKET;
      pool_pointer_q <= '0;
      pool_wait_q <= 1'b0;
      pool_here_q <= 1'b0;
    end else begin
      pool_req_q <= finish ? pool_req_finish : pool_req_stay;
      // Every open request reads the half of open_epoch, and the registered copy sends a read made in
      // a release cycle to the half of the request that it belongs to.
      pool_half_q <= open_epoch[0];
      pool_source_q <= finish ? pool_source_finish : pool_source_stay;
      if (bucket_arrival) begin
        pool_pointer_q <= bucket_word[10:4];
      end else if (pool_here_q) begin
        pool_pointer_q <= pool_rdata[10:4];
      end
      pool_wait_q <= pool_granted && pool_useful && !finish;
      pool_here_q <= pool_wait_q && !finish;
    end
  end

  // HEAD STEP
  // Each cycle the head gives at most one result: a slot, the held second slot, a pool entry, an
  // empty last result or a retire result. A closed head ends at its next step.
  logic                hold_last_q;
  logic [OFFSET_W-1:0] hold_offset_q;
  logic [2:0]          depth_q;
  logic [2:0]          depth_next;
  logic                head_bank_pending;
  head_state_t         head_state_next;

  logic                emit;
  logic                result_found;
  logic                result_last;
  logic                result_retired;
  logic                result_source;
  logic [OFFSET_W-1:0] result_offset;

  assign head_bank_pending = (bank_valid_q && bank_pointer_q == head_pointer_q)
                             || (wait_valid_q && wait_pointer_q == head_pointer_q);
  assign depth_next = depth_q == 3'd7 ? 3'd7 : depth_q + 3'd1;

  always_comb begin
    emit = 1'b0;
    result_found = 1'b0;
    result_last = 1'b1;
    result_retired = 1'b0;
    result_source = 1'b0;
    result_offset = '0;
    head_state_next = head_state_q;
    case (head_state_q)
      BUCKET_WAIT: begin
        if (bucket_arrival || (head_exists && !head_open && !head_bank_pending)) begin
          emit = 1'b1;
          if (!head_open) begin
            result_retired = 1'b1;
          end else if (first_in_window) begin
            result_found = 1'b1;
            result_last = !second_in_window && !bucket_chain;
            result_offset = {first_hit[13:10], first_hit[9:0]};
          end else if (second_in_window) begin
            result_found = 1'b1;
            result_last = !bucket_chain;
            result_offset = {slot_second[13:10], slot_second[9:0]};
          end else if (bucket_chain) begin
            emit = 1'b0;
          end
          if (head_open && first_in_window && second_in_window) begin
            head_state_next = SLOT_HOLD;
          end else if (head_open && bucket_chain) begin
            head_state_next = CHAIN_WALK;
          end
        end
      end
      SLOT_HOLD: begin
        emit = 1'b1;
        if (!head_open) begin
          result_retired = 1'b1;
        end else begin
          result_found = 1'b1;
          result_last = hold_last_q;
          result_offset = hold_offset_q;
          head_state_next = CHAIN_WALK;
        end
      end
      default: begin
        if (!head_open) begin
          emit = 1'b1;
          result_retired = 1'b1;
        end else if (pool_here_q) begin
          emit = first_in_window || !pool_continue;
          result_found = first_in_window;
          result_last = !pool_continue;
          result_source = first_in_window;
          result_offset = first_in_window ? {first_hit[13:10], first_hit[9:0]} : '0;
        end
      end
    endcase
    if (finish) begin
      head_state_next = BUCKET_WAIT;
    end
  end

  assign finish = emit && result_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer_q <= '0;
      head_state_q <= BUCKET_WAIT;
      hold_last_q <= 1'b0;
      hold_offset_q <= '0;
      depth_q <= '0;
    end else begin
      head_pointer_q <= head_next;
      head_state_q <= head_state_next;
      if (bucket_arrival) begin
        hold_last_q <= !bucket_chain;
        hold_offset_q <= {slot_second[13:10], slot_second[9:0]};
        depth_q <= '0;
      end else if (pool_here_q) begin
        depth_q <= depth_next;
      end
    end
  end

  // RESULT REGISTER
  // The echo fields and the hit's layer and straw group are read from the entry, which stays in
  // place while its last result is shown because the engine can reuse it only after that credit.
  logic                result_valid_q;
  logic [INDEX_W-1:0]  result_index_q;
  logic                result_found_q;
  logic                result_last_q;
  logic                result_retired_q;
  logic                result_source_q;
  logic [OFFSET_W-1:0] result_offset_q;
  request_t            result_entry;
  logic [2:0]          result_depth;
  hit_t                result_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_index_q <= '0;
      result_found_q <= 1'b0;
      result_last_q <= 1'b0;
      result_retired_q <= 1'b0;
      result_source_q <= 1'b0;
      result_offset_q <= '0;
    end else begin
      result_valid_q <= emit;
      if (emit) begin
        result_index_q <= head_index;
        result_found_q <= result_found;
        result_last_q <= result_last;
        result_retired_q <= result_retired;
        result_source_q <= result_source;
        result_offset_q <= result_offset;
      end
    end
  end

  assign result_entry = entry_q[result_index_q];
  // The depth counter moves at the next pool word, at least two cycles after the one shown.
  assign result_depth = result_source_q ? depth_q : 3'd0;
  assign result_hit = result_found_q ? {result_entry.window.layer, result_entry.window.straw_start[10:4], result_offset_q} : '0;
  assign res_valid = result_valid_q;
  assign res_data = {result_entry.tag, result_last_q, result_retired_q, result_found_q, result_entry.epoch,
                     result_source_q, result_depth, result_entry.window.straw_start,
                     result_entry.window.drift_start, result_hit};

  // CREDITS
  // After a reset the port hands out one credit a cycle for each entry once credits are enabled.
  // A returning credit takes precedence and the initial one follows a cycle later.
  logic [INDEX_W:0] initial_credits_q;
  logic             initial_credit;
  logic             req_credit_q;
  logic             lookup_retired_q;

  assign initial_credit = credits_enable && initial_credits_q != '0 && !finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initial_credits_q <= (INDEX_W + 1)'(ENTRIES);
      req_credit_q <= 1'b0;
      lookup_retired_q <= 1'b0;
    end else begin
      if (initial_credit) begin
        initial_credits_q <= initial_credits_q - 1'b1;
      end
      req_credit_q <= finish || initial_credit;
      lookup_retired_q <= emit && result_retired;
    end
  end

  assign req_credit = req_credit_q;
  assign lookup_retired = lookup_retired_q;
  assign lookup_taken = taken_q;

  // CLOSED EPOCH
  // The request registers are cleared a cycle after a release, so the flag stays up one cycle
  // after the last closed request has left.
  logic closed_held;
  logic closed_held_q;
  logic closed_busy_q;

  assign closed_held = |(entry_held & ~entry_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_held_q <= 1'b0;
      closed_busy_q <= 1'b0;
    end else begin
      closed_held_q <= closed_held;
      closed_busy_q <= closed_held || closed_held_q;
    end
  end

  assign closed_busy = closed_busy_q;

endmodule
