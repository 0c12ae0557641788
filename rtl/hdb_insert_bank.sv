// Insert pipeline of one bucket bank: bucket read-modify-write, scrub and clearing sweep.
module hdb_insert_bank
  import hdb_pkg::*;
#(
  parameter int ENTRIES = 8                         // entries of the insert queue
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [1:0]             partition_index,

  // FILL CONTROL
  input  logic                   sweep,             // clearing sweep after reset
  input  logic                   run,               // inserts and scrub writes may go
  input  logic                   fill_start,        // one-cycle pulse before the first run cycle of a fill
  input  logic [EPOCH_W-1:0]     fill_epoch,
  input  logic [1:0]             scrub_window,      // k: the fill scrubs rows 32k to 32k+31 of its half
  output logic                   idle,              // no access of the bank is left
  output logic                   clear_done,        // sweep or scrub finished

  // OLDEST QUEUED HIT OF THE BANK
  input  logic                   hit_valid,
  input  logic [$clog2(ENTRIES)-1:0] hit_entry,
  input  logic [6:0]             hit_row,
  output logic                   hit_take,          // its read is loaded

  // MERGE
  output logic                   merge,
  output logic [ENTRIES-1:0]     merge_select,      // one-hot queue entry of the merge
  input  logic [HIT_W-1:0]       merge_hit,         // that entry's hit
  output logic                   chain,             // the merge asks for a pool entry
  input  logic [6:0]             pool_index,
  input  logic                   pool_available,
  output logic                   keep,              // the entry waits for its pool write
  output logic                   replay,            // the entry goes back to the queue
  output logic                   inserted,
  output logic                   dropped,

  // POOL WRITE
  output logic                   pool_valid,
  output logic [6:0]             pool_entry_index,
  output logic [7:0]             pool_entry_next,
  input  logic                   pool_done,

  // BANK ARBITER
  output logic                   bank_req,
  output logic                   bank_write,
  output logic [BUCKET_AW-1:0]   bank_addr,
  output logic [BUCKET_W-1:0]    bank_wdata,
  input  logic                   bank_grant,
  input  logic [BUCKET_W-1:0]    bank_rdata
);

  localparam int ENTRY_W = $clog2(ENTRIES);

  // Straw bits 10:9 of each slot
  localparam int SLOT0_RANGE = 12 + 19;
  localparam int SLOT1_RANGE = 38 + 19;

  // REQUEST REGISTER
  // One access a cycle goes to the arbiter: a clearing write, the write of the merged word, or
  // the read of the bank's oldest queued hit. Write data comes from the merged word register or
  // the empty bucket, both flops, so the register holds no data.
  logic                 request_valid_q;
  logic                 request_write_q;
  logic                 request_clear_q;
  logic [ENTRY_W-1:0]   request_entry_q;
  logic [BUCKET_AW-1:0] request_addr_q;
  logic                 request_load;
  logic                 read_granted;
  logic                 load_clear;
  logic                 load_write;
  logic                 load_read;
  logic                 load_scrub;
  logic [BUCKET_AW-1:0] load_addr;
  logic [BUCKET_W-1:0]  empty_bucket;

  // MERGED WORD
  // The bank keeps one merged word. Its write is loaded as soon as the register frees, ahead of
  // any read, and a read is never loaded in the cycle in which a read is granted. The write of a
  // merge is therefore granted by the time the next merge arrives: that read was granted with
  // the write queued right behind it, and the arbiter gives the insert side one of the next two
  // cycles.
  logic [BUCKET_W-1:0]  word_q;
  logic [6:0]           word_row_q;
  logic                 word_valid_q;               // the word belongs to the fill
  logic                 word_pending_q;             // its write is not loaded yet
  logic                 write_wanted;

  // READ PIPELINE
  logic                 access_valid_q;
  logic [ENTRY_W-1:0]   access_entry_q;
  logic [6:0]           access_row_q;
  logic                 merge_valid_q;
  logic [ENTRIES-1:0]   merge_select_q;
  logic [6:0]           merge_row_q;
  logic                 merge_forward_q;
  logic                 forward_next;

  // CLEARING
  logic                 clear_pending_q;
  logic [BUCKET_AW-1:0] clear_addr_q;
  logic [31:0]          touched_q;                  // rows of the scrub window read by an insert
  logic                 clear_skip;

  assign empty_bucket = {empty_slot(partition_index), empty_slot(partition_index), 8'h00, fill_epoch};
  assign request_load = ~request_valid_q | bank_grant;
  assign read_granted = request_valid_q & ~request_write_q & bank_grant;
  assign write_wanted = word_pending_q | merge;

  assign load_clear = request_load & sweep & clear_pending_q;
  assign load_write = request_load & ~sweep & write_wanted;
  assign load_read = request_load & run & hit_valid & ~read_granted & ~write_wanted;
  assign clear_skip = run & clear_pending_q & touched_q[clear_addr_q[4:0]];
  // A scrub write takes every free slot in which the bank can load neither a write nor a read, so
  // that a standing backlog of hits does not leave it for the next boundary.
  assign load_scrub = request_load & run & clear_pending_q & ~clear_skip & ~write_wanted & ~load_read;
  assign hit_take = load_read;

  always_comb begin
    if (load_clear | load_scrub) begin
      load_addr = clear_addr_q;
    end else if (load_write) begin
      load_addr = {fill_epoch[0], merge ? merge_row_q : word_row_q};
    end else begin
      load_addr = {fill_epoch[0], hit_row};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_write_q <= 1'b0;
      request_clear_q <= 1'b0;
    end else if (request_load) begin
      request_valid_q <= load_clear | load_write | load_read | load_scrub;
      request_write_q <= load_clear | load_write | load_scrub;
      request_clear_q <= load_clear | load_scrub;
    end
  end

  logic request_clk;

  hdb_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_load),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr_q <= load_addr;
    request_entry_q <= hit_entry;
  end

  assign bank_req = request_valid_q;
  assign bank_write = request_write_q;
  assign bank_addr = request_addr_q;
  assign bank_wdata = request_clear_q ? empty_bucket : word_q;

  // READ PIPELINE
  // A read granted in cycle t finds its bucket in bank_rdata during cycle t+2. Whether the merged
  // word holds a newer copy of the bucket is decided a cycle early, from flops. Reads are two
  // cycles apart, so no merge falls into that cycle and the merged word is already current.
  assign forward_next = word_valid_q & (word_row_q == access_row_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      merge_valid_q <= 1'b0;
    end else begin
      access_valid_q <= read_granted;
      merge_valid_q <= access_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    access_entry_q <= request_entry_q;
    access_row_q <= request_addr_q[6:0];
    merge_select_q <= ENTRIES'(1) << access_entry_q;
    merge_row_q <= access_row_q;
    merge_forward_q <= forward_next;
  end

  assign merge = merge_valid_q;
  assign merge_select = merge_select_q;

  // MERGE
  logic [BUCKET_W-1:0] word_source;                 // newest copy of the bucket
  logic [BUCKET_W-1:0] merge_word;
  logic                other_epoch;
  logic                slot0_empty;
  logic                slot1_empty;

  assign word_source = merge_forward_q ? word_q : bank_rdata;
  assign other_epoch = word_source[EPOCH_W-1:0] != fill_epoch;
  assign slot0_empty = word_source[SLOT0_RANGE +: 2] != partition_index;
  assign slot1_empty = word_source[SLOT1_RANGE +: 2] != partition_index;

  // A chain insert that finds the pool used up, or the bank's pool write register still full,
  // writes the bucket back unchanged. In the second case its entry is read again later, so that
  // only the order of chain entries changes, which no lookup can see.
  logic chain_needed;
  logic chain_busy_q;

  assign chain_needed = ~other_epoch & ~slot0_empty & ~slot1_empty;

  always_comb begin
    if (other_epoch) begin
      merge_word = {empty_slot(partition_index), merge_hit, 8'h00, fill_epoch};
    end else if (slot0_empty) begin
      merge_word = {word_source[63:38], merge_hit, word_source[11:0]};
    end else if (slot1_empty) begin
      merge_word = {merge_hit, word_source[37:0]};
    end else if (~chain_busy_q & pool_available) begin
      merge_word = {word_source[63:12], 1'b1, pool_index, word_source[3:0]};
    end else begin
      merge_word = word_source;
    end
  end

  assign chain = merge & chain_needed & ~chain_busy_q;
  assign keep = chain & pool_available;
  assign replay = merge & chain_needed & chain_busy_q;
  assign inserted = merge & ~replay & ~(chain & ~pool_available);
  assign dropped = chain & ~pool_available;

  // POOL WRITE REGISTER
  logic                 chain_clk;
  logic [6:0]           chain_index_q;
  logic [7:0]           chain_next_q;

  hdb_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (keep),
    .test_mode (test_mode),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_index_q <= pool_index;
    chain_next_q <= word_source[11:4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_busy_q <= 1'b0;
    end else if (keep) begin
      chain_busy_q <= 1'b1;
    end else if (pool_done) begin
      chain_busy_q <= 1'b0;
    end
  end

  assign pool_valid = chain_busy_q;
  assign pool_entry_index = chain_index_q;
  assign pool_entry_next = chain_next_q;

  logic word_clk;

  hdb_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (merge),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= merge_word;
    word_row_q <= merge_row_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_pending_q <= 1'b0;
    end else begin
      if (fill_start) begin
        word_valid_q <= 1'b0;
      end else if (merge) begin
        word_valid_q <= 1'b1;
      end
      word_pending_q <= write_wanted & ~load_write;
    end
  end

  // CLEARING
  // The sweep writes all 256 rows. A scrub walks the 32 rows of its window and writes each row
  // that no insert of the fill has read; such an insert writes the row with the new epoch itself.
  logic clear_advance;
  logic clear_last;

  assign clear_advance = load_clear | load_scrub | clear_skip;
  assign clear_last = sweep ? (&clear_addr_q) : (&clear_addr_q[4:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending_q <= 1'b1;
      clear_addr_q <= '0;
    end else if (fill_start) begin
      clear_pending_q <= 1'b1;
      clear_addr_q <= {fill_epoch[0], scrub_window, 5'd0};
    end else if (clear_advance) begin
      clear_pending_q <= ~clear_last;
      clear_addr_q <= clear_addr_q + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touched_q <= '0;
    end else if (fill_start) begin
      touched_q <= '0;
    end else if (load_read & (hit_row[6:5] == scrub_window)) begin
      touched_q[hit_row[4:0]] <= 1'b1;
    end
  end

  // STATUS
  assign idle = ~request_valid_q & ~access_valid_q & ~merge_valid_q & ~word_pending_q & ~chain_busy_q;
  assign clear_done = ~clear_pending_q;

endmodule
