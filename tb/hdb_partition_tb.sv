// Partition testbench that fills the table from the lane and checks every lookup result against its own model.
`timescale 1ns / 1ps

module hdb_partition_tb;

  import hdb_pkg::*;

  localparam int TIMESLICES = 20;               // with words; three more markers close the last of them
  localparam int MARKERS = TIMESLICES + 3;
  localparam int HOT_KEYS = 8;                  // keys of a timeslice with three hits or more
  localparam int BACKGROUND_HITS = 64;
  localparam int FOREIGN_WORDS = 4;             // data words of other partitions' straws
  localparam int FIRST_NUMBER = 16'hFFF8;       // the numbering wraps during the run
  localparam int DEPTH_LIMIT = 7;
  localparam int POOL_ENTRIES = 128;
  localparam int EMPTY_GAP = 400;               // rx_clk cycles after the marker of a timeslice without words
  localparam int FLOOD_TIMESLICE = TIMESLICES;  // short timeslice whose fill starts under closed lookups
  localparam int FLOOD_WORDS = 4;
  localparam int FLOOD_LENGTH = 80;             // core cycles of closed lookups after the flooded release
  localparam int FLOOD_SETTLE = 64;             // idle core cycles before the flooded release
  localparam longint WATCHDOG_CYCLES = 60000;

  // CLOCKS, RESETS AND PORTS
  real core_period;
  real rx_phase;
  int partition;
  int error_limit;
  logic [31:0] seed;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic [1:0] partition_index = '0;
  logic [LANE_W-1:0] lane_data = '0;
  logic lane_valid = 1'b0;
  logic lane_mark = 1'b0;
  logic [ENGINES-1:0] lkp_req_valid = '0;
  logic [ENGINES*REQ_W-1:0] lkp_req_data = '0;
  logic [ENGINES-1:0] lkp_req_credit;
  logic [ENGINES-1:0] lkp_res_valid;
  logic [ENGINES*RES_W-1:0] lkp_res_data;
  logic ts_arrived;
  logic ts_arrived_unnumbered;
  logic [TS_W-1:0] ts_arrived_number;
  logic ts_release = 1'b0;
  logic [TS_W-1:0] ts_release_number = '0;
  logic [EPOCH_W-1:0] ts_release_epoch = '0;
  logic ts_filled;
  logic [4:0] reg_addr = '0;
  logic reg_clear = 1'b0;
  logic [31:0] reg_rdata;
  logic [1:0] scan_out;

  hdb_partition dut (
    .rx_clk           (rx_clk),
    .rst_rx_n         (rst_rx_n),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .lane_mark        (lane_mark),
    .core_clk         (core_clk),
    .rst_core_n       (rst_core_n),
    .partition_index  (partition_index),
    .lkp_req_valid    (lkp_req_valid),
    .lkp_req_data     (lkp_req_data),
    .lkp_req_credit   (lkp_req_credit),
    .lkp_res_valid    (lkp_res_valid),
    .lkp_res_data     (lkp_res_data),
    .ts_arrived       (ts_arrived),
    .ts_arrived_unnumbered(ts_arrived_unnumbered),
    .ts_arrived_number(ts_arrived_number),
    .ts_release       (ts_release),
    .ts_release_number(ts_release_number),
    .ts_release_epoch (ts_release_epoch),
    .ts_filled        (ts_filled),
    .reg_addr         (reg_addr),
    .reg_rdata        (reg_rdata),
    .reg_clear        (reg_clear),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  // RANDOM NUMBERS
  // Each process draws from its own xorshift stream, so a run does not depend on the simulator's order of processes.
  class random_stream;
    logic [31:0] state;

    function new(input logic [31:0] seed_value);
      state = seed_value;
    endfunction

    function int unsigned draw(input int unsigned range);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state % range;
    endfunction
  endclass

  random_stream stimulus_random;
  random_stream control_random;
  random_stream lane_random;
  random_stream issue_random;

  // HIT FIELDS AND BUCKETS
  function automatic hit_t make_hit(input int layer, input int straw, input int drift);
    return {5'(layer), 11'(straw), 10'(drift)};
  endfunction

  // Bank and row as the specification hashes a layer and straw group
  function automatic int bucket_of(input hit_t hit);
    logic [4:0] layer;
    logic [4:0] group;
    logic [1:0] bank;
    layer = hit[25:21];
    group = hit[18:14];
    bank = group[1:0] + layer[1:0];
    return int'({bank, layer[4:1], group[4] ^ layer[0], group[3:2]});
  endfunction

  // STIMULUS
  logic [LANE_W-1:0] lane_words [MARKERS][$];   // data words of each timeslice, in lane order
  hit_t stored [MARKERS][$];                    // the hits that the partition keeps, in lane order
  int hot_layer [MARKERS][HOT_KEYS];
  int hot_group [MARKERS][HOT_KEYS];
  int hot_drift [MARKERS][HOT_KEYS];
  int words_kept = 0;
  int words_foreign = 0;

  task automatic build_timeslice(input int k);
    logic [LANE_W-1:0] words [$];
    logic [LANE_W-1:0] word;
    int count;
    int straw;
    int swap;
    int buckets [int];
    int chained;

    // Hot keys, sometimes with a hit sent twice
    for (int h = 0; h < HOT_KEYS; h++) begin
      hot_layer[k][h] = int'(stimulus_random.draw(32));
      hot_group[k][h] = int'(stimulus_random.draw(32));
      hot_drift[k][h] = 60 + int'(stimulus_random.draw(700));
      count = 3 + int'(stimulus_random.draw(10));
      for (int i = 0; i < count; i++) begin
        straw = partition * 512 + hot_group[k][h] * 16 + int'(stimulus_random.draw(16));
        word = {6'(stimulus_random.draw(64)),
                make_hit(hot_layer[k][h], straw, hot_drift[k][h] + int'(stimulus_random.draw(200)))};
        if (i > 0 && stimulus_random.draw(8) == 0) begin
          word = words[words.size() - 1];
        end
        words.push_back(word);
      end
    end

    // Hits spread over the partition, and words of other partitions
    for (int i = 0; i < BACKGROUND_HITS; i++) begin
      straw = partition * 512 + int'(stimulus_random.draw(512));
      word = {6'(stimulus_random.draw(64)),
              make_hit(int'(stimulus_random.draw(32)), straw, int'(stimulus_random.draw(1024)))};
      words.push_back(word);
    end
    for (int i = 0; i < FOREIGN_WORDS; i++) begin
      straw = ((partition + 1 + int'(stimulus_random.draw(3))) % 4) * 512 + int'(stimulus_random.draw(512));
      word = {6'(stimulus_random.draw(64)),
              make_hit(int'(stimulus_random.draw(32)), straw, int'(stimulus_random.draw(1024)))};
      words.push_back(word);
    end

    // Lane order
    for (int i = words.size() - 1; i > 0; i--) begin
      swap = int'(stimulus_random.draw(i + 1));
      word = words[i];
      words[i] = words[swap];
      words[swap] = word;
    end

    chained = 0;
    foreach (words[i]) begin
      lane_words[k].push_back(words[i]);
      if (words[i][20:19] == 2'(partition)) begin
        stored[k].push_back(words[i][HIT_W-1:0]);
        words_kept++;
        if (buckets.exists(bucket_of(words[i][HIT_W-1:0]))) begin
          buckets[bucket_of(words[i][HIT_W-1:0])]++;
        end else begin
          buckets[bucket_of(words[i][HIT_W-1:0])] = 1;
        end
      end else begin
        words_foreign++;
      end
    end

    // The model has no pool overflow
    foreach (buckets[b]) begin
      chained += buckets[b] > 2 ? buckets[b] - 2 : 0;
    end
    if (chained > POOL_ENTRIES) begin
      $display("BENCH FAIL timeslice %0d needs %0d pool entries", k, chained);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // The timeslice after the last full one carries a few hits of this partition and nothing else
  task automatic build_flood_timeslice();
    hit_t hit;
    for (int i = 0; i < FLOOD_WORDS; i++) begin
      hit = make_hit(int'(stimulus_random.draw(32)), partition * 512 + int'(stimulus_random.draw(512)),
                     int'(stimulus_random.draw(1024)));
      lane_words[FLOOD_TIMESLICE].push_back({6'(stimulus_random.draw(64)), hit});
      stored[FLOOD_TIMESLICE].push_back(hit);
      words_kept++;
    end
  endtask

  // FAILURES
  int errors = 0;
  longint core_cycles = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, core_cycles, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // START
  bit loaded = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 6.25;
    end
    if (!$value$plusargs("partition=%d", partition)) begin
      partition = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    partition_index = 2'(partition);
    flood_engine = partition % ENGINES;
    rx_phase = real'(seed % 97) / 97.0 * core_period;
    stimulus_random = new(32'h9E37_79B9 ^ (seed * 32'h0101_0101));
    control_random = new(32'h1234_5678 ^ seed);
    lane_random = new(32'hCAFE_F00D ^ seed);
    issue_random = new(32'h0BAD_5EED ^ seed);
    for (int k = 0; k < TIMESLICES; k++) begin
      build_timeslice(k);
    end
    build_flood_timeslice();
    $display("BENCH partition %0d, seed %0d: %0d timeslices, %0d words kept, %0d of other partitions", partition,
             seed, TIMESLICES, words_kept, words_foreign);
    loaded = 1'b1;
  end

  initial begin
    longint edges;
    wait (loaded);
    edges = 0;
    forever begin
      edges++;
      #(real'(edges) * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    longint edges;
    real period;
    wait (loaded);
    period = core_period * 4.0 / 3.0;
    edges = 0;
    forever begin
      edges++;
      #(rx_phase + real'(edges) * period / 2.0 - $realtime);
      rx_clk = ~rx_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // RESET AND CREDITS
  int credits [ENGINES];
  bit credited = 1'b0;

  // The counters sit behind clock gates, and a simulation that starts with the reset synchronizer's output
  // low gives their asynchronous reset no edge, so the bench clears them before the lane starts.
  initial begin
    wait (loaded);
    repeat (10) @(negedge core_clk);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    repeat (4) @(negedge core_clk);
    reg_clear = 1'b1;
    @(negedge core_clk);
    reg_clear = 1'b0;
  end

  // TIMESLICE CONTROL
  // The bench releases each arrival itself, after the lookups of the timeslice that the release closes have
  // ended. Every third release comes while lookups are still in flight, which may retire them.
  int arrivals = 0;
  logic [TS_W-1:0] arrival_number;
  logic arrival_unnumbered;
  int releases = 0;
  int fills = 0;
  int open_timeslice = -1;
  bit stop_issue = 1'b1;
  int outstanding_count = 0;
  logic [REQ_W-1:0] other_requests [ENGINES][$];
  logic [EPOCH_W-1:0] flood_epoch = '0;
  int flood_engine;                             // the port of the same number as the partition
  longint flight_cycle = -1;                    // its lookup that the release closes in flight
  longint flood_from = -1;                      // core cycles in which that port takes closed lookups
  longint flood_until = -1;
  longint flooded_release_cycle = -1;

  always @(posedge core_clk) begin
    if (rst_core_n) begin
      if ($isunknown({ts_arrived, ts_filled})) begin
        fail("ts_arrived or ts_filled unknown");
      end
      if (ts_arrived === 1'b1) begin
        arrivals++;
        arrival_number = ts_arrived_number;
        arrival_unnumbered = ts_arrived_unnumbered;
      end
      if (ts_filled === 1'b1) begin
        fills++;
      end
    end
  end

  function automatic logic [EPOCH_W-1:0] epoch_of(input int k);
    return EPOCH_W'(k + 1);
  endfunction

  // The flooded release closes a lookup whose bucket read is in flight, so its port holds it for a few cycles, and
  // the flood follows it. The lookup goes into the port's entry of the same number, so that the four runs try a
  // different entry each. Every other port and the insert unit are idle.
  task automatic release_in_flight();
    int padding;
    while (outstanding_count > 0) begin
      @(negedge core_clk);
    end
    padding = (flood_engine - tags[flood_engine] % PORT_CREDITS + PORT_CREDITS) % PORT_CREDITS;
    repeat (padding) begin
      other_requests[flood_engine].push_back({6'd0, epoch_of(FLOOD_TIMESLICE - 4), 38'(control_random.draw(1000))});
    end
    while (other_requests[flood_engine].size() > 0 || outstanding_count > 0) begin
      @(negedge core_clk);
    end
    repeat (FLOOD_SETTLE) @(negedge core_clk);
    flood_epoch = epoch_of(FLOOD_TIMESLICE - 2);
    flight_cycle = core_cycles + 1;
    @(negedge core_clk);
  endtask

  initial begin
    wait (loaded);
    for (int j = 0; j < MARKERS; j++) begin
      // An arrival without a number carries the last release that the partition has seen
      wait (arrivals > j);
      if (arrival_unnumbered === 1'b1 && (j == 0 || arrival_number !== 16'(FIRST_NUMBER + j - 1))) begin
        fail($sformatf("arrival %0d without a number carries %04h, expected %04h", j, arrival_number,
                       16'(FIRST_NUMBER + j - 1)));
      end else if (arrival_unnumbered !== 1'b1 && arrival_number !== 16'(FIRST_NUMBER + j)) begin
        fail($sformatf("arrival %0d carries number %04h, expected %04h", j, arrival_number, 16'(FIRST_NUMBER + j)));
      end
      stop_issue = 1'b1;
      if (j == FLOOD_TIMESLICE) begin
        release_in_flight();
      end else if (j % 3 == 2) begin
        repeat (2 + control_random.draw(8)) @(negedge core_clk);
      end else begin
        while (outstanding_count > 0) begin
          @(negedge core_clk);
        end
      end

      @(negedge core_clk);
      ts_release = 1'b1;
      ts_release_number = 16'(FIRST_NUMBER + j);
      ts_release_epoch = epoch_of(j);
      releases++;
      open_timeslice = -1;
      // The flood leaves the lookup in flight alone in its port for the first reads of the fill's flag, and stops
      // after a fixed time, whatever the fill does
      if (j == FLOOD_TIMESLICE) begin
        flooded_release_cycle = core_cycles;
        flood_from = core_cycles + 3;
        flood_until = core_cycles + 3 + FLOOD_LENGTH;
      end
      @(negedge core_clk);
      ts_release = 1'b0;

      // Requests of the closed and of the filling epoch
      @(negedge core_clk);
      if (j >= 2 && j != FLOOD_TIMESLICE) begin
        other_requests[j % ENGINES].push_back({6'd0, epoch_of(j - 2), 38'(control_random.draw(32'hFFFF_FFFF))});
        other_requests[(j + 1) % ENGINES].push_back({6'd0, epoch_of(j), 38'(control_random.draw(32'hFFFF_FFFF))});
      end

      wait (fills > j);
      if (j >= 1) begin
        open_timeslice = j - 1;
        stop_issue = 1'b0;
      end
    end

    stop_issue = 1'b1;
    while (outstanding_count > 0) begin
      @(negedge core_clk);
    end
    repeat (20) @(negedge core_clk);
    finish_run();
  end

  // LANE
  // After each marker the lane waits for its release, so that no word waits long enough behind it to be dropped.
  initial begin
    wait (loaded);
    wait (credited);
    repeat (10) @(negedge rx_clk);
    for (int k = 0; k < MARKERS; k++) begin
      @(negedge rx_clk);
      lane_valid = 1'b1;
      lane_mark = 1'b1;
      lane_data = {16'(lane_random.draw(65536)), 16'(FIRST_NUMBER + k)};
      @(negedge rx_clk);
      lane_valid = 1'b0;
      lane_mark = 1'b0;
      lane_data = lane_random.draw(32'hFFFF_FFFF);
      wait (releases > k);
      if (lane_words[k].size() == 0) begin
        repeat (EMPTY_GAP) @(negedge rx_clk);
      end
      for (int i = 0; i < lane_words[k].size(); i++) begin
        repeat (lane_random.draw(4)) begin
          @(negedge rx_clk);
          lane_valid = 1'b0;
          lane_data = lane_random.draw(32'hFFFF_FFFF);
        end
        @(negedge rx_clk);
        lane_valid = 1'b1;
        lane_data = lane_words[k][i];
      end
      @(negedge rx_clk);
      lane_valid = 1'b0;
      lane_data = lane_random.draw(32'hFFFF_FFFF);
    end
  end

  // LOOKUP REQUESTS
  class lookup_record;
    logic [REQ_W-1:0] data;
    bit               other_epoch;              // not of the open epoch: one retired result
    int               timeslice;
    int               release_serial;           // releases made before it was sent
    int               chain_length;             // pool entries of its bucket
    int               results;
    int               chain_results;
    int               last_depth;
    hit_t             slot_hits [$];            // in window, in slot order
    hit_t             chain_hits [$];           // in window, in any order
  endclass

  lookup_record outstanding [ENGINES][$];
  int tags [ENGINES];
  int lookups = 0;

  function automatic bit in_window(input logic [REQ_W-1:0] request, input hit_t hit);
    int straw;
    int drift;
    int straw_start;
    int drift_start;
    straw = int'(hit[20:10]);
    drift = int'(hit[9:0]);
    straw_start = int'(request[32:22]);
    drift_start = int'(request[17:8]);
    return hit[25:21] == request[37:33] && hit[20:14] == request[32:26]
           && straw >= straw_start && straw <= straw_start + int'(request[21:18])
           && drift >= drift_start && drift <= drift_start + int'(request[7:0]);
  endfunction

  // A window inside one straw group and below drift 1024, around a hot key, a kept hit or anywhere
  function automatic logic [REQ_W-11:0] make_window(input int k);
    int choice;
    int h;
    int layer;
    int group;
    int owner;
    int straw_offset;
    int straw_width;
    int drift_start;
    int drift_width;
    hit_t hit;
    choice = int'(issue_random.draw(100));
    owner = partition;
    if (choice < 55 && k < TIMESLICES) begin
      h = int'(issue_random.draw(HOT_KEYS));
      layer = hot_layer[k][h];
      group = hot_group[k][h];
      straw_offset = int'(issue_random.draw(4));
      straw_width = 15 - straw_offset - int'(issue_random.draw(4));
      drift_start = hot_drift[k][h] - int'(issue_random.draw(60));
      drift_width = 255 - int'(issue_random.draw(64));
    end else if (choice < 85 && stored[k].size() > 0) begin
      hit = stored[k][issue_random.draw(stored[k].size())];
      layer = int'(hit[25:21]);
      group = int'(hit[18:14]);
      straw_offset = int'(issue_random.draw(int'(hit[13:10]) + 1));
      straw_width = int'(hit[13:10]) - straw_offset + int'(issue_random.draw(16 - int'(hit[13:10])));
      drift_start = int'(hit[9:0]) - int'(issue_random.draw(128));
      drift_width = int'(hit[9:0]) - drift_start + int'(issue_random.draw(128));
    end else begin
      layer = int'(issue_random.draw(32));
      group = int'(issue_random.draw(32));
      straw_offset = int'(issue_random.draw(16));
      straw_width = int'(issue_random.draw(16 - straw_offset));
      drift_start = int'(issue_random.draw(1024));
      drift_width = int'(issue_random.draw(256));
      if (choice >= 97) begin
        owner = (partition + 1 + int'(issue_random.draw(3))) % 4;
      end
    end
    drift_start = drift_start < 0 ? 0 : drift_start;
    drift_width = drift_width > 255 ? 255 : drift_width;
    drift_width = drift_start + drift_width > 1023 ? 1023 - drift_start : drift_width;
    return {5'(layer), 2'(owner), 5'(group), 4'(straw_offset), 4'(straw_width), 10'(drift_start), 8'(drift_width)};
  endfunction

  task automatic send_request(input int engine, input logic [REQ_W-1:0] request, input bit other_epoch,
                              input int k);
    lookup_record record;
    int bucket;
    int position;
    record = new();
    record.data = request;
    record.other_epoch = other_epoch;
    record.timeslice = k;
    record.release_serial = releases;
    record.chain_length = 0;
    record.results = 0;
    record.chain_results = 0;
    record.last_depth = 0;
    if (!other_epoch) begin
      bucket = bucket_of({request[37:33], request[32:22], 10'd0});
      position = 0;
      for (int i = 0; i < stored[k].size(); i++) begin
        if (bucket_of(stored[k][i]) == bucket) begin
          if (in_window(request, stored[k][i])) begin
            if (position < 2) begin
              record.slot_hits.push_back(stored[k][i]);
            end else begin
              record.chain_hits.push_back(stored[k][i]);
            end
          end
          position++;
        end
      end
      record.chain_length = position > 2 ? position - 2 : 0;
    end
    outstanding[engine].push_back(record);
    outstanding_count++;
    lookups++;
    credits[engine]--;
    lkp_req_valid[engine] = 1'b1;
    lkp_req_data[engine*REQ_W +: REQ_W] = request;
  endtask

  int probes = 0;                               // one lookup for each hit of FLOOD_TIMESLICE

  initial begin
    logic [REQ_W-1:0] request;
    hit_t hit;
    for (int engine = 0; engine < ENGINES; engine++) begin
      credits[engine] = 0;
      tags[engine] = 0;
    end
    wait (loaded);
    forever begin
      @(negedge core_clk);
      for (int engine = 0; engine < ENGINES; engine++) begin
        lkp_req_valid[engine] = 1'b0;
        if (!rst_core_n || credits[engine] == 0) begin
          continue;
        end
        if (engine == flood_engine && core_cycles == flight_cycle) begin
          request = {6'(tags[engine]), flood_epoch, make_window(FLOOD_TIMESLICE - 2)};
          send_request(engine, request, 1'b0, FLOOD_TIMESLICE - 2);
          tags[engine]++;
        end else if (engine == flood_engine && flood_from >= 0 && core_cycles >= flood_from
                     && core_cycles < flood_until) begin
          request = {6'(tags[engine]), flood_epoch, 38'(core_cycles)};
          send_request(engine, request, 1'b1, 0);
          tags[engine]++;
        end else if (engine == flood_engine && open_timeslice == FLOOD_TIMESLICE && !stop_issue
                     && probes < FLOOD_WORDS) begin
          hit = stored[FLOOD_TIMESLICE][probes];
          request = {6'(tags[engine]), epoch_of(FLOOD_TIMESLICE), hit[25:21], 2'(partition), hit[18:14],
                     hit[13:10], 4'd0, hit[9:0], 8'd0};
          send_request(engine, request, 1'b0, FLOOD_TIMESLICE);
          tags[engine]++;
          probes++;
        end else if (other_requests[engine].size() > 0) begin
          request = other_requests[engine].pop_front();
          request[47:42] = 6'(tags[engine]);
          send_request(engine, request, 1'b1, 0);
          tags[engine]++;
        end else if (open_timeslice >= 0 && !stop_issue && issue_random.draw(4) != 0) begin
          request = {6'(tags[engine]), epoch_of(open_timeslice), make_window(open_timeslice)};
          send_request(engine, request, 1'b0, open_timeslice);
          tags[engine]++;
        end
      end
    end
  end

  // LOOKUP RESULTS
  int results = 0;
  int slot_results = 0;
  int chain_results = 0;
  int retired_results = 0;
  int deepest = 0;
  bit flood_found [FLOOD_WORDS];

  task automatic check_result(input int engine, input logic [RES_W-1:0] result, input logic credit);
    lookup_record record;
    int position;
    int index;
    int depth;
    int depth_high;
    int depth_low;
    bit last;
    bit retired;
    bit found;
    bit from_pool;
    hit_t hit;
    last = result[57];
    retired = result[56];
    found = result[55];
    from_pool = result[50];
    depth = int'(result[49:47]);
    hit = result[HIT_W-1:0];
    results++;

    // The tag names the request, and the echo fields must match it
    position = -1;
    for (int i = 0; i < outstanding[engine].size(); i++) begin
      if (outstanding[engine][i].data[47:42] == result[63:58]) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("engine %0d result %016h with the tag of no open request", engine, result));
      return;
    end
    record = outstanding[engine][position];
    record.results++;
    if (result[54:51] != record.data[41:38] || result[46:36] != record.data[32:22]
        || result[35:26] != record.data[17:8]) begin
      fail($sformatf("engine %0d result %016h does not echo request %012h", engine, result, record.data));
    end

    // Retirement
    if (retired) begin
      retired_results++;
      if (!last) begin
        fail($sformatf("engine %0d retired result %016h without last", engine, result));
      end
      if (record.other_epoch && record.results > 1) begin
        fail($sformatf("engine %0d request %012h of another epoch got more than one result", engine, record.data));
      end
      if (!record.other_epoch && record.release_serial == releases) begin
        fail($sformatf("engine %0d request %012h retired while its epoch was open: %016h", engine, record.data,
                       result));
      end
    end else if (record.other_epoch) begin
      fail($sformatf("engine %0d request %012h of another epoch answered without retired: %016h", engine,
                     record.data, result));
    end
    if (!found && !last) begin
      fail($sformatf("engine %0d result %016h without a hit is not the last", engine, result));
    end

    // Slots in order, then the chain from its head
    if (found) begin
      if (!in_window(record.data, hit)) begin
        fail($sformatf("engine %0d hit %07h outside the window of request %012h", engine, hit, record.data));
      end
      if (record.timeslice == FLOOD_TIMESLICE && !record.other_epoch) begin
        foreach (stored[FLOOD_TIMESLICE][i]) begin
          if (stored[FLOOD_TIMESLICE][i] == hit) begin
            flood_found[i] = 1'b1;
          end
        end
      end
      if (!from_pool) begin
        slot_results++;
        if (depth != 0) begin
          fail($sformatf("engine %0d slot hit with chain depth %0d: %016h", engine, depth, result));
        end
        if (record.slot_hits.size() == 0 || record.slot_hits[0] != hit) begin
          fail($sformatf("engine %0d slot hit %07h of request %012h, expected %s", engine, hit, record.data,
                         record.slot_hits.size() == 0 ? "no slot hit" : $sformatf("%07h", record.slot_hits[0])));
        end else begin
          void'(record.slot_hits.pop_front());
        end
      end else begin
        chain_results++;
        deepest = depth > deepest ? depth : deepest;
        if (record.slot_hits.size() > 0) begin
          fail($sformatf("engine %0d chain hit %07h of request %012h before its slot hit %07h", engine, hit,
                         record.data, record.slot_hits[0]));
        end
        index = -1;
        foreach (record.chain_hits[i]) begin
          if (record.chain_hits[i] == hit) begin
            index = i;
            break;
          end
        end
        if (index < 0) begin
          fail($sformatf("engine %0d chain hit %07h of request %012h is not in its chain, or came twice", engine,
                         hit, record.data));
        end else begin
          record.chain_hits.delete(index);
        end

        // A slot is depth 0, so the n-th chain hit in the window lies n entries deep or more, inside the chain
        depth_low = record.chain_results + 1 < DEPTH_LIMIT ? record.chain_results + 1 : DEPTH_LIMIT;
        depth_high = record.chain_length < DEPTH_LIMIT ? record.chain_length : DEPTH_LIMIT;
        if (depth < depth_low || depth > depth_high
            || (record.chain_results > 0 && depth <= record.last_depth && depth != DEPTH_LIMIT)) begin
          fail($sformatf("engine %0d chain hit %0d of request %012h at depth %0d, after %0d, in a chain of %0d",
                         engine, record.chain_results, record.data, depth, record.last_depth,
                         record.chain_length));
        end
        record.chain_results++;
        record.last_depth = depth;
      end
    end

    // The last result frees the entry in the same cycle
    if (last) begin
      if (credit !== 1'b1) begin
        fail($sformatf("engine %0d last result %016h without a credit", engine, result));
      end
      if (!retired && record.slot_hits.size() + record.chain_hits.size() > 0) begin
        fail($sformatf("engine %0d request %012h ended without %0d of its hits", engine, record.data,
                       record.slot_hits.size() + record.chain_hits.size()));
      end
      outstanding[engine].delete(position);
      outstanding_count--;
    end
  endtask

  always @(posedge core_clk) begin
    if (!rst_core_n) begin
      credited <= 1'b0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if ($isunknown({lkp_res_valid[engine], lkp_req_credit[engine]})) begin
          fail($sformatf("engine %0d lkp_res_valid or lkp_req_credit unknown", engine));
        end else if (lkp_res_valid[engine]) begin
          check_result(engine, lkp_res_data[engine*RES_W +: RES_W], lkp_req_credit[engine]);
        end
        if (lkp_req_credit[engine] === 1'b1) begin
          credits[engine]++;
          credited <= 1'b1;
        end
      end
    end
  end

  // FILL START AGAINST CLOSED LOOKUPS
  // After the release of FLOOD_TIMESLICE no bank may start the new fill, so ts_filled may not pulse, while a port
  // holds a request of an epoch other than the open one. The bench counts a request as held from the cycle after the
  // port takes it to the cycle before its last result, which is never longer than the port keeps its entry. The
  // case tests the wait only if such a request is held in every cycle from the release until the flood stops.
  bit held [ENGINES][64];
  logic [EPOCH_W-1:0] held_epoch [ENGINES][64];
  int other_held = 0;
  int fill_pulses = 0;
  longint quiet_cycle = -1;                     // first cycle of the quiet run before the fill pulse
  longint last_held_cycle = -1;
  bit flood_checked = 1'b0;

  always @(posedge core_clk) begin
    logic [RES_W-1:0] result;
    logic [REQ_W-1:0] request;
    logic [5:0] tag;
    if (rst_core_n) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        result = lkp_res_data[engine*RES_W +: RES_W];
        tag = result[63:58];
        if (lkp_res_valid[engine] === 1'b1 && result[57] && held[engine][tag]) begin
          held[engine][tag] = 1'b0;
          if (held_epoch[engine][tag] != epoch_of(FLOOD_TIMESLICE - 1)) begin
            other_held--;
          end
        end
      end

      if (flooded_release_cycle >= 0 && core_cycles > flooded_release_cycle && !flood_checked) begin
        if (other_held > 0) begin
          quiet_cycle = -1;
          last_held_cycle = core_cycles;
        end else if (quiet_cycle < 0) begin
          quiet_cycle = core_cycles;
          if (core_cycles <= flood_until) begin
            fail($sformatf("no lookup of an epoch other than %0d held in cycle %0d, before the flood ended: %s",
                           epoch_of(FLOOD_TIMESLICE - 1), core_cycles, "the case no longer tests the wait"));
          end
        end
      end

      if (ts_filled === 1'b1) begin
        fill_pulses++;
        if (fill_pulses == FLOOD_TIMESLICE + 1) begin
          flood_checked = 1'b1;
          $display("BENCH timeslice %0d released at cycle %0d, closed lookups taken to %0d and held to %0d, %s%0d",
                   FLOOD_TIMESLICE, flooded_release_cycle, flood_until - 1, last_held_cycle,
                   "fill pulse at ", core_cycles);
          if (quiet_cycle < 0) begin
            fail($sformatf("fill of timeslice %0d started while a port held a lookup of an epoch other than %0d",
                           FLOOD_TIMESLICE, epoch_of(FLOOD_TIMESLICE - 1)));
          end
          if (last_held_cycle < 0) begin
            fail($sformatf("no lookup of an epoch other than the open one was held after the release of %0d",
                           FLOOD_TIMESLICE));
          end
        end
      end

      for (int engine = 0; engine < ENGINES; engine++) begin
        request = lkp_req_data[engine*REQ_W +: REQ_W];
        tag = request[47:42];
        if (lkp_req_valid[engine] === 1'b1) begin
          held[engine][tag] = 1'b1;
          held_epoch[engine][tag] = request[41:38];
          if (request[41:38] != epoch_of(FLOOD_TIMESLICE - 1)) begin
            other_held++;
          end
        end
      end
    end
  end

  // END OF RUN
  initial begin
    wait (loaded);
    #(real'(WATCHDOG_CYCLES) * core_period);
    fail($sformatf("watchdog after %0d core cycles, %0d releases, %0d fills, %0d requests open", WATCHDOG_CYCLES,
                   releases, fills, outstanding_count));
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int i = 0; i < outstanding[engine].size(); i++) begin
        $display("BENCH engine %0d request %012h has %0d results and no last one", engine,
                 outstanding[engine][i].data, outstanding[engine][i].results);
      end
    end
    $fatal(1, "BENCH FAIL");
  end

  task automatic expect_register(input int address, input string name, input int expected);
    @(negedge core_clk);
    reg_addr = 5'(address);
    repeat (2) @(posedge core_clk);
    if (reg_rdata !== 32'(expected)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, reg_rdata, expected));
    end
  endtask

  task automatic finish_run();
    if (!flood_checked) begin
      fail($sformatf("the fill of timeslice %0d was never checked against closed lookups", FLOOD_TIMESLICE));
    end
    foreach (flood_found[i]) begin
      if (!flood_found[i]) begin
        fail($sformatf("hit %07h of timeslice %0d never found", stored[FLOOD_TIMESLICE][i], FLOOD_TIMESLICE));
      end
    end
    expect_register(0, "WORDS_INSERTED", words_kept);
    expect_register(1, "DROP_RANGE", words_foreign);
    expect_register(2, "DROP_FULL", 0);
    expect_register(3, "DROP_NO_TIMESLICE", 0);
    expect_register(4, "DROP_POOL", 0);
    expect_register(6, "LATE_MARKERS", 0);
    expect_register(10, "LOOKUPS", lookups);
    expect_register(11, "LOOKUPS_RETIRED", retired_results);
    for (int address = 12; address < 32; address++) begin
      expect_register(address, $sformatf("R%0d", address), 0);
    end
    $display("BENCH %0d lookups, %0d results, %0d slot hits, %0d chain hits up to depth %0d, %0d retired", lookups,
             results, slot_results, chain_results, deepest, retired_results);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
