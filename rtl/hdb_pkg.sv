// Shared sizes, field layouts and helpers of the hit database and road finder.
package hdb_pkg;

  // SIZING
  localparam int ENGINES = 4;                     // track-following engines, 2 to 5
  localparam int PARTITIONS = 4;
  localparam int CANDIDATES = 64;                 // candidate store entries per engine
  localparam int PORT_CREDITS = 4;                // lookup requests a port accepts before a credit returns

  // LANE WORD
  localparam int LANE_W = 32;
  localparam int HIT_W = 26;                      // {layer, straw, drift}
  localparam int LAYER_W = 5;
  localparam int STRAW_W = 11;
  localparam int DRIFT_W = 10;
  localparam int TS_W = 16;                       // timeslice number carried by a marker
  localparam int EPOCH_W = 4;

  // BUCKET AND POOL WORDS
  localparam int BUCKET_W = 64;                   // {slot1, slot0, head, epoch}
  localparam int POOL_W = 48;                     // {10'b0, hit, next, epoch}
  localparam int BUCKET_AW = 8;                   // {half, row}
  localparam int POOL_AW = 8;                     // {half, index}
  localparam int BANKS = 4;
  localparam int SCRUB_PER_FILL = 32;             // buckets per bank rewritten at the start of each fill

  // LINK WORDS
  localparam int REQ_W = 48;
  localparam int RES_W = 64;
  localparam int SEED_W = 96;
  localparam int ROAD_W = 128;
  localparam int STATE_W = 128;

  // TIMESLICE CONTROL
  localparam int RELEASE_TIMEOUT = 24;            // core cycles from the first arrival to a forced release

  typedef logic [HIT_W-1:0] hit_t;

  // Hit fields
  function automatic logic [LAYER_W-1:0] hit_layer(input hit_t hit);
    return hit[25:21];
  endfunction

  function automatic logic [STRAW_W-1:0] hit_straw(input hit_t hit);
    return hit[20:10];
  endfunction

  function automatic logic [DRIFT_W-1:0] hit_drift(input hit_t hit);
    return hit[9:0];
  endfunction

  // Bucket of a (layer, straw group) key: bank and row inside one half
  function automatic logic [1:0] hash_bank(input logic [LAYER_W-1:0] layer, input logic [4:0] group);
    return group[1:0] + layer[1:0];
  endfunction

  function automatic logic [6:0] hash_row(input logic [LAYER_W-1:0] layer, input logic [4:0] group);
    return {layer[4:1], group[4] ^ layer[0], group[3:2]};
  endfunction

  // A slot is empty when its straw lies outside the partition's own range
  function automatic hit_t empty_slot(input logic [1:0] partition_index);
    return {5'd0, ~partition_index[1], partition_index[0], 9'd0, 10'd0};
  endfunction

endpackage
