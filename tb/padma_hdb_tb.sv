// Self-checking top-level testbench that compares roads and registers with the reference model's cases.
`timescale 1ns / 1ps

module padma_hdb_tb;

  import hdb_pkg::*;

  // EVENT AND SEED CODES, AS WRITTEN BY THE CASE GENERATOR
  localparam int OP_CORE_RESET = 1;
  localparam int OP_APB_RESET = 2;
  localparam int OP_RX_RESET = 3;
  localparam int OP_READY = 4;
  localparam int OP_SEEDS_TAKEN = 5;
  localparam int OP_HOLD_END = 6;
  localparam int OP_RD_EQ = 10;
  localparam int OP_RD_ERR = 11;
  localparam int OP_RD_RANGE = 12;
  localparam int OP_RD_CLEAN = 13;
  localparam int OP_RD_ID = 14;
  localparam int OP_WR_ERR = 15;
  localparam int OP_WR_ANY = 16;
  localparam int OP_RD_SHOW = 17;
  localparam int OP_WAIT_QUIET = 20;
  localparam int OP_LINK_COUNTERS = 21;
  localparam int OP_CLEAR = 22;
  localparam int OP_STEPS_START = 23;
  localparam int OP_STEPS_END = 24;
  localparam int OP_LATENCY_FIGURE = 25;
  localparam int OP_ENGINES_CHECK = 26;
  localparam int OP_MIN_INCOMPLETE = 27;
  localparam int OP_ELASTIC_PRINT = 28;
  localparam int OP_END = 29;
  localparam int OP_QUEUE_PRINT = 30;
  localparam int OP_RD_COUNTED = 31;
  localparam int OP_RD_ID_GAP = 32;
  localparam int OP_LATENCY_RANGE = 33;
  localparam int OP_LATENCY_EACH = 34;
  localparam int OP_HOLD_START = 35;
  localparam int OP_PHASE = 90;
  localparam int OP_WATCHDOG = 91;
  localparam int OP_READY_SEED = 92;
  localparam int OP_SEED_COUNT = 93;
  localparam int OP_LANE_ENTRIES = 94;
  localparam int OP_LATE_BURST = 95;
  localparam int OP_TEST_MODE = 96;

  localparam int MODE_EXACT = 0;
  localparam int MODE_ANY = 1;
  localparam int MODE_LATE = 2;
  localparam int MODE_INCOMPLETE_OR_LATE = 3;
  localparam int MODE_SUBSET = 4;
  localparam int MODE_VOIDED = 5;

  localparam int SEED_PENDING = 0;
  localparam int SEED_TAKEN = 1;
  localparam int SEED_ROAD = 2;
  localparam int SEED_DROPPED = 3;
  localparam int SEED_VOID = 4;
  localparam int SEED_WITHDRAWN = 5;

  localparam int MAX_EVENTS = 8192;
  localparam int MAX_SEEDS = 16384;
  localparam int MAX_POSITIONS = 65536;
  localparam longint FOREVER_MCYC = 64'd1 << 50;
  localparam longint LATE_SETTLE = 600_000;      // a seed without a road this long after its close was dropped
  localparam int SEEDS_AHEAD = 2;               // one held in the seed input, one in the register slice
  localparam int SEED_READY_CYCLES = 3;         // reset synchronizer, then the first cycle out of reset
  localparam int PREAMBLE_CYCLES = 16;          // 12 rx_clk and 5 pclk periods, so every clock keeps its phase
  localparam real CORE_RESET_CYCLES = 12.8;     // minimum reset lengths: 80 ns for the core and APB resets
  localparam real RX_RESET_CYCLES = 6.4;        // and 40 ns for a lane reset
  localparam int HOLD_TARGET = 64 * ENGINES + 4;  // seeds held while no road leaves
  localparam int HOLD_SLACK = 64 * ENGINES + 32;  // cycles beyond the seed input's rate to reach them
  localparam int SEED_INTERVAL = 2;             // the seed input takes at most one seed every two cycles

  localparam logic [31:0] ID_VALUE = {24'h484442, 8'(ENGINES)};

  // CLOCKS, RESETS AND PORTS
  real core_period;
  real apb_period;
  real rx_phase [PARTITIONS];
  real apb_phase;
  bit loaded;
  bit random_start;                             // first reset at the minimum lengths, then every register read
  realtime origin;                              // time zero of the case
  bit judging;                                  // the resets have been asserted, outputs are checked
  bit case_running;                             // the case's events, seeds and lanes run
  logic lane_start [PARTITIONS];

  logic core_clk = 1'b0;
  logic bench_clk = 1'b0;                       // copy of core_clk for the bench's waiting processes
  logic pclk = 1'b0;
  logic rx_clk [PARTITIONS];
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic rst_rx_n [PARTITIONS];
  logic test_mode = 1'b0;                       // set for a whole run, with rx_clk and pclk held low
  logic apb_clock;                              // the clock that the APB slave runs on
  logic lane_clock [PARTITIONS];

  logic [31:0] lane_data [PARTITIONS];
  int lane_entries [PARTITIONS];
  int lane_entries_expected [PARTITIONS];
  logic lane_valid [PARTITIONS];
  logic lane_mark [PARTITIONS];

  logic seed_valid = 1'b0;
  logic [SEED_W-1:0] seed_data = '0;
  logic seed_ready;
  logic road_valid;
  logic [ROAD_W-1:0] road_data;
  logic road_ready = 1'b1;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [7:0] scan_out;

  initial begin
    for (int lane = 0; lane < PARTITIONS; lane++) begin
      rx_clk[lane] = 1'b0;
      rst_rx_n[lane] = 1'b1;
      lane_start[lane] = 1'b0;
    end
  end

  padma_hdb dut (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .rx_clk0    (rx_clk[0]),
    .rst_rx0_n  (rst_rx_n[0]),
    .lane0_data (lane_data[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_mark (lane_mark[0]),
    .rx_clk1    (rx_clk[1]),
    .rst_rx1_n  (rst_rx_n[1]),
    .lane1_data (lane_data[1]),
    .lane1_valid(lane_valid[1]),
    .lane1_mark (lane_mark[1]),
    .rx_clk2    (rx_clk[2]),
    .rst_rx2_n  (rst_rx_n[2]),
    .lane2_data (lane_data[2]),
    .lane2_valid(lane_valid[2]),
    .lane2_mark (lane_mark[2]),
    .rx_clk3    (rx_clk[3]),
    .rst_rx3_n  (rst_rx_n[3]),
    .lane3_data (lane_data[3]),
    .lane3_valid(lane_valid[3]),
    .lane3_mark (lane_mark[3]),
    .seed_valid (seed_valid),
    .seed_data  (seed_data),
    .seed_ready (seed_ready),
    .road_valid (road_valid),
    .road_data  (road_data),
    .road_ready (road_ready),
    .pclk       (pclk),
    .rst_apb_n  (rst_apb_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // In test mode every clock root is core_clk, so the lanes and the APB master follow it
  assign apb_clock = test_mode ? core_clk : pclk;

  for (genvar lane = 0; lane < PARTITIONS; lane++) begin : lanes
    assign lane_clock[lane] = test_mode ? core_clk : rx_clk[lane];

    // The case times entry i from the lane clock's falling edge i + 1 after time zero and its phase
    initial begin
      wait (case_running);
      #((test_mode ? 0.0 : rx_phase[lane]) + 0.001);
      lane_start[lane] = 1'b1;
    end

    hdb_lane_driver #(.LANE(lane)) u_driver (
      .rx_clk    (lane_clock[lane]),
      .start     (lane_start[lane]),
      .lane_data (lane_data[lane]),
      .lane_valid(lane_valid[lane]),
      .lane_mark (lane_mark[lane]),
      .entries   (lane_entries[lane])
    );
  end

  // BENCH STATE
  int errors;
  int error_limit;
  longint core_cycles;
  int seed_current;                             // next seed to present
  bit seed_fire;
  int apb_step;

  // CASE FILES
  string test;
  string folder;
  longint event_time [MAX_EVENTS];
  int event_op [MAX_EVENTS];
  logic [31:0] event_a [MAX_EVENTS];
  logic [31:0] event_b [MAX_EVENTS];
  logic [31:0] event_c [MAX_EVENTS];
  int event_count;
  longint watchdog_cycles;
  logic [31:0] ready_lfsr;

  logic [SEED_W-1:0] seed_word [MAX_SEEDS];
  longint seed_not_before [MAX_SEEDS];
  longint seed_offer_until [MAX_SEEDS];         // a seed not yet presented then is left out
  longint seed_open_min [MAX_SEEDS];
  longint seed_close_min [MAX_SEEDS];
  longint seed_close_max [MAX_SEEDS];
  longint seed_late_min [MAX_SEEDS];             // taken at the pins from then on, the seed may be classed late
  int seed_mode [MAX_SEEDS];
  logic [ROAD_W-1:0] seed_road [MAX_SEEDS];
  int seed_steps [MAX_SEEDS];
  int seed_trace [MAX_SEEDS];
  logic [31:0] seed_must [MAX_SEEDS];           // layers that must be found where a full pool may drop hits
  logic [18:0] trace_position [MAX_POSITIONS];
  int seed_state [MAX_SEEDS];
  longint seed_taken_time [MAX_SEEDS];
  int seed_index [65536];
  int seed_count;

  initial begin
    int fd;
    int got;
    longint time_value;
    int op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int positions;
    int seeds_expected;
    int burst_count;
    logic [15:0] burst_timeslice;
    longint burst_time;
    string phases;

    seeds_expected = -1;
    burst_count = 0;
    for (int lane = 0; lane < PARTITIONS; lane++) begin
      lane_entries_expected[lane] = -1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 6.25;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    random_start = $test$plusargs("random_start");
    for (int i = 0; i < 65536; i++) begin
      seed_index[i] = -1;
    end
    watchdog_cycles = 100000;
    ready_lfsr = 32'h1;
    apb_phase = 0.0;
    for (int lane = 0; lane < PARTITIONS; lane++) begin
      rx_phase[lane] = 0.0;
    end

    fd = $fopen($sformatf("%s/%s/events.txt", folder, test), "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s/%s/events.txt", folder, test);
      $fatal(1, "BENCH FAIL");
    end
    event_count = 0;
    forever begin
      got = $fscanf(fd, "%d %d %h %h %h", time_value, op, a, b, c);
      if (got != 5) begin
        break;
      end
      if (op == OP_PHASE) begin
        if (a == 4) begin
          apb_phase = real'(b) / 1000.0 * core_period;
        end else begin
          rx_phase[a] = real'(b) / 1000.0 * core_period;
        end
      end else if (op == OP_WATCHDOG) begin
        watchdog_cycles = longint'(a);
      end else if (op == OP_READY_SEED) begin
        ready_lfsr = a;
      end else if (op == OP_SEED_COUNT) begin
        seeds_expected = int'(a);
      end else if (op == OP_LANE_ENTRIES) begin
        lane_entries_expected[a[1:0]] = int'(b);
      end else if (op == OP_TEST_MODE) begin
        test_mode = 1'b1;
      end else if (op == OP_LATE_BURST) begin
        burst_count = int'(a);
        burst_timeslice = b[15:0];
        burst_time = longint'(c);
      end else if (event_count == MAX_EVENTS) begin
        $display("BENCH FAIL more than %0d events", MAX_EVENTS);
        $fatal(1, "BENCH FAIL");
      end else begin
        event_time[event_count] = time_value;
        event_op[event_count] = op;
        event_a[event_count] = a;
        event_b[event_count] = b;
        event_c[event_count] = c;
        event_count++;
      end
    end
    $fclose(fd);

    // Lane clock phases in ns, in place of the case's
    if ($value$plusargs("rx_phase_ns=%s", phases)) begin
      got = $sscanf(phases, "%f,%f,%f,%f", rx_phase[0], rx_phase[1], rx_phase[2], rx_phase[3]);
      for (int lane = 0; lane < PARTITIONS; lane++) begin
        if (got != PARTITIONS || rx_phase[lane] < 0.0 || rx_phase[lane] >= core_period * 4.0 / 3.0) begin
          $display("BENCH FAIL +rx_phase_ns=%s needs %0d phases within one lane clock period", phases, PARTITIONS);
          $fatal(1, "BENCH FAIL");
        end
      end
    end

    fd = $fopen($sformatf("%s/%s/seeds.txt", folder, test), "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s/%s/seeds.txt", folder, test);
      $fatal(1, "BENCH FAIL");
    end
    seed_count = 0;
    positions = 0;
    while (seed_count < MAX_SEEDS && positions < MAX_POSITIONS - 32) begin
      got = $fscanf(fd, "%h %d %d %d %d %d %d %d %h %d", seed_word[seed_count], seed_not_before[seed_count],
                    seed_offer_until[seed_count], seed_open_min[seed_count], seed_close_min[seed_count],
                    seed_close_max[seed_count], seed_late_min[seed_count], seed_mode[seed_count],
                    seed_road[seed_count], seed_steps[seed_count]);
      if (got != 10) begin
        break;
      end
      seed_trace[seed_count] = positions;
      for (int step = 0; step < seed_steps[seed_count]; step++) begin
        got = $fscanf(fd, "%h", trace_position[positions]);
        positions++;
      end
      if (seed_mode[seed_count] == MODE_SUBSET) begin
        got = $fscanf(fd, "%h", seed_must[seed_count]);
      end
      seed_state[seed_count] = SEED_PENDING;
      seed_index[seed_word[seed_count][95:80]] = seed_count;
      seed_count++;
    end
    $fclose(fd);
    // A case that is not read in full never passes. The lane drivers load their streams at time 0.
    #1ps;
    if (seed_count != seeds_expected) begin
      $display("BENCH FAIL read %0d seeds of %0d", seed_count, seeds_expected);
      $fatal(1, "BENCH FAIL");
    end
    for (int lane = 0; lane < PARTITIONS; lane++) begin
      if (lane_entries[lane] != lane_entries_expected[lane]) begin
        $display("BENCH FAIL read %0d entries of lane %0d, expected %0d", lane_entries[lane], lane,
                 lane_entries_expected[lane]);
        $fatal(1, "BENCH FAIL");
      end
    end
    // A burst of seeds of a closed timeslice, numbered on from the case's own, each to be dropped as late
    for (int k = 0; k < burst_count; k++) begin
      if (seed_count == MAX_SEEDS) begin
        $display("BENCH FAIL more than %0d seeds", MAX_SEEDS);
        $fatal(1, "BENCH FAIL");
      end
      seed_word[seed_count] = {16'(seed_count * 40503 + 4660), burst_timeslice, 5'd2, 5'd6, 19'(1000 << 8), 14'd0,
                               10'd500, 7'd20, 3'd2, 1'b1};
      seed_not_before[seed_count] = burst_time;
      seed_offer_until[seed_count] = longint'(FOREVER_MCYC);
      seed_open_min[seed_count] = 0;
      seed_close_min[seed_count] = 0;
      seed_close_max[seed_count] = 0;
      seed_late_min[seed_count] = 0;
      seed_mode[seed_count] = MODE_LATE;
      seed_road[seed_count] = '0;
      seed_steps[seed_count] = 0;
      seed_trace[seed_count] = positions;
      seed_state[seed_count] = SEED_PENDING;
      seed_index[seed_word[seed_count][95:80]] = seed_count;
      seed_count++;
    end
    apb_period = test_mode ? core_period : core_period * 3.2;
    $display("BENCH test %s: %0d seeds, %0d events, core period %0.3f ns%0s", test, seed_count, event_count,
             core_period, test_mode ? ", test mode" : random_start ? ", registers read after the first reset" : "");
    loaded = 1'b1;
  end

  // CLOCK GENERATION
  // Edges are placed at absolute times, so the frequency-locked clocks never drift apart. Bench processes that
  // wait for a core clock edge wait on a copy of it, which keeps the design's registers out of the simulator's
  // active region and makes the run about a quarter faster.
  initial begin
    longint edges;
    wait (loaded);
    edges = 0;
    forever begin
      edges++;
      #(real'(edges) * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
      bench_clk = core_clk;
    end
  end

  initial begin
    longint edges;
    real period;
    wait (loaded);
    period = core_period * 3.2;
    edges = 0;
    while (!test_mode) begin
      edges++;
      #(apb_phase + real'(edges) * period / 2.0 - $realtime);
      pclk = ~pclk;
    end
  end

  for (genvar lane = 0; lane < PARTITIONS; lane++) begin : rx_clocks
    initial begin
      longint edges;
      real period;
      wait (loaded);
      period = core_period * 4.0 / 3.0;
      edges = 0;
      while (!test_mode) begin
        edges++;
        #(rx_phase[lane] + real'(edges) * period / 2.0 - $realtime);
        rx_clk[lane] = ~rx_clk[lane];
      end
    end
  end

  // RESETS AT POWER-UP
  // Every reset pin starts high and falls only after the preamble, by which time each reset synchronizer has
  // passed the high level (two core_clk edges, then two pclk edges behind the core synchronizer, 50 ns at most).
  // A flop held in reset from time zero gets no edge in simulation, and one behind a closed clock gate then keeps
  // its start value. In a normal run the case's time zero is at the fall, so its first release gives a reset of
  // 16.3 core cycles.
  initial begin
    real preamble;
    origin = 0.0;
    judging = 1'b0;
    case_running = 1'b0;
    wait (loaded);
    preamble = real'(PREAMBLE_CYCLES) * core_period;
    #(preamble - $realtime);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    for (int lane = 0; lane < PARTITIONS; lane++) begin
      rst_rx_n[lane] = 1'b0;
    end
    judging = 1'b1;
    if (random_start) begin
      check_reset_values();
      // The case starts with the resets released, at a whole number of preambles so the clocks keep their phases
      origin = preamble * ($floor($realtime / preamble) + 1.0);
      #(origin - $realtime);
    end else begin
      origin = $realtime;
    end
    case_running = 1'b1;
  end

  // Every counter and status register must read its reset value after a first reset at the minimum lengths,
  // whatever the flops held before it. The lane resets end first, the core and APB resets together.
  task automatic check_reset_values();
    #(RX_RESET_CYCLES * core_period);
    for (int lane = 0; lane < PARTITIONS; lane++) begin
      rst_rx_n[lane] = 1'b1;
    end
    #((CORE_RESET_CYCLES - RX_RESET_CYCLES) * core_period);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;

    // The bridge answers with PSLVERR until its handshake has restarted, eight pclk cycles after the release
    repeat (8) @(posedge apb_clock);
    expect_register(12'h000, ID_VALUE, ID_VALUE);
    for (int address = 'h004; address <= 'h024; address += 4) begin
      expect_register(12'(address), 0, 0);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int r = 0; r < 12; r++) begin
        expect_register(12'('h100 + 'h80 * p + 4 * r), r == 7 ? 16 : 0, r == 7 ? 16 : 0);
      end
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int offset = 0; offset < 12; offset += 4) begin
        expect_register(engine_register(engine, offset), 0, 0);
      end
    end
    $display("BENCH every register at its reset value after the first reset");
  endtask

  // TIME AND FAILURES

  function automatic longint now_mcyc();
    return longint'(($realtime - origin) * 1000.0 / core_period);
  endfunction

  task automatic wait_until(input longint time_mcyc);
    real target;
    target = origin + real'(time_mcyc) / 1000.0 * core_period;
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, core_cycles, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  initial begin
    errors = 0;
    core_cycles = 0;
    wait (case_running);
    #(real'(watchdog_cycles) * core_period);
    fail($sformatf("watchdog after %0d core cycles; next seed %0d of %0d, APB step %0d", watchdog_cycles,
                   seed_current, seed_count, apb_step));
    for (int i = 0; i < seed_count; i++) begin
      if (seed_state[i] == SEED_TAKEN) begin
        fail($sformatf("seed %04h of timeslice %0d, taken at core cycle %0.1f, still has no road", seed_word[i][95:80],
                       seed_word[i][79:64], real'(seed_taken_time[i]) / 1000.0));
        break;
      end
    end
    $fatal(1, "BENCH FAIL");
  end

  // SEEDS IN FLIGHT
  // A seed taken before its timeslice could open waits in the seed input or in the register slice, so the pins
  // take at most two such seeds. They are kept in the order of their take.
  int seeds_in_flight = 0;                      // taken, without a road and not judged dropped
  int ahead [$];
  longint takes_total = 0;                      // seeds taken at the pins, over the whole run
  longint roads_total = 0;                      // and roads taken

  // TALLIES, SINCE THE LAST CLEAR OR CORE RESET
  int roads_seen;
  int roads_incomplete;
  int seeds_late;
  int incomplete_since_reset;

  function automatic bit clean();
    return roads_incomplete == 0 && seeds_late == 0;
  endfunction

  // SEED HOLD
  // While no road leaves, the block takes seeds until it holds 64 in each engine's store, one road in the road
  // link's register and three seeds in the register slice and the seed input, and then keeps seed_ready low. It
  // holds the seeds taken at the pins less the roads taken and the seeds dropped as late. A hold starts with a read
  // of SEEDS_LATE, for the drops that the tallies do not know of yet, and gives the block two cycles for each seed
  // still missing then, plus HOLD_SLACK.
  bit hold_active = 1'b0;
  bit hold_full;                                // the block has held HOLD_TARGET seeds
  bit hold_failed;
  int hold_late;
  longint hold_start_cycle;
  longint hold_deadline;
  longint hold_reached;
  longint hold_last_take;
  longint hold_takes;
  longint hold_roads;

  function automatic int seeds_held();
    return seeds_in_flight - hold_late;
  endfunction

  task automatic hold_start();
    logic [31:0] late;
    bit ok;
    int missing;
    read_register(12'h01C, late, ok);
    hold_late = int'(late) - seeds_late;
    missing = HOLD_TARGET - seeds_held();
    hold_start_cycle = core_cycles;
    hold_deadline = core_cycles + longint'(SEED_INTERVAL * (missing > 0 ? missing : 0) + HOLD_SLACK);
    hold_reached = -1;
    hold_full = 1'b0;
    hold_failed = 1'b0;
    hold_takes = takes_total;
    hold_roads = roads_total;
    $display("BENCH hold from core cycle %0d: %0d seeds held (%0d dropped as late, not yet judged), %0d due by %0d",
             core_cycles, seeds_held(), hold_late, HOLD_TARGET, hold_deadline);
    hold_active = 1'b1;
  endtask

  task automatic hold_fail(input string message);
    if (!hold_failed) begin
      fail({message, $sformatf(" (hold from core cycle %0d, %0d seeds taken and %0d roads since, last take at %0d)",
                               hold_start_cycle, takes_total - hold_takes, roads_total - hold_roads,
                               hold_last_take)});
    end
    hold_failed = 1'b1;
  endtask

  task automatic hold_end();
    if (!hold_active) begin
      fail("a hold ends that has not started");
      return;
    end
    if (core_cycles < hold_deadline) begin
      hold_fail($sformatf("the case ends a hold at core cycle %0d, before its deadline", core_cycles));
    end
    if (seeds_held() != HOLD_TARGET) begin
      hold_fail($sformatf("the block holds %0d seeds at the end of a hold, expected %0d", seeds_held(), HOLD_TARGET));
    end
    $display("BENCH hold to core cycle %0d: %0d of %0d seeds held, %0s; %0d taken and %0d roads since core cycle %0d",
             core_cycles, seeds_held(), HOLD_TARGET,
             hold_full ? $sformatf("all from core cycle %0d", hold_reached) : "never all",
             takes_total - hold_takes, roads_total - hold_roads, hold_start_cycle);
    hold_active = 1'b0;
  endtask

  // Checked between edges, once the takes and roads of the edge are counted
  always @(negedge bench_clk) begin
    if (hold_active) begin
      if (roads_total != hold_roads) begin
        hold_fail("a road left during a hold");
      end
      if (seeds_held() > HOLD_TARGET) begin
        hold_fail($sformatf("the block holds %0d seeds while no road leaves, at most %0d", seeds_held(),
                            HOLD_TARGET));
      end
      if (hold_full && seed_ready) begin
        hold_fail($sformatf("seed_ready high at core cycle %0d while the block holds %0d seeds", core_cycles,
                            seeds_held()));
      end
      if (seeds_held() == HOLD_TARGET && !hold_full) begin
        hold_full = 1'b1;
        hold_reached = core_cycles;
      end
      if (core_cycles == hold_deadline && !hold_full) begin
        hold_fail($sformatf("the block holds %0d seeds at core cycle %0d, expected %0d", seeds_held(), core_cycles,
                            HOLD_TARGET));
      end
    end
  end

  // CONTROL EVENTS
  int ready_mode;

  task automatic core_reset_asserted();
    longint now;
    now = now_mcyc();
    for (int i = 0; i < seed_count; i++) begin
      if (seed_state[i] == SEED_TAKEN) begin
        seed_state[i] = SEED_VOID;
      end
      if (seed_mode[i] == MODE_VOIDED && seed_state[i] == SEED_PENDING && seed_not_before[i] < now) begin
        fail($sformatf("seed %04h of timeslice %0d not taken ahead of its timeslice before the core reset",
                       seed_word[i][95:80], seed_word[i][79:64]));
      end
    end
    seeds_in_flight = 0;
    ahead.delete();
    roads_seen = 0;
    roads_incomplete = 0;
    seeds_late = 0;
    incomplete_since_reset = 0;
  endtask

  initial begin
    ready_mode = 0;
    roads_seen = 0;
    roads_incomplete = 0;
    seeds_late = 0;
    incomplete_since_reset = 0;
    wait (case_running);
    for (int k = 0; k < event_count; k++) begin
      if (event_op[k] >= OP_RD_EQ) begin
        continue;
      end
      wait_until(event_time[k]);
      case (event_op[k])
        OP_CORE_RESET: begin
          rst_core_n = event_a[k][0];
          if (!event_a[k][0]) begin
            core_reset_asserted();
          end
        end
        OP_APB_RESET: rst_apb_n = event_a[k][0];
        OP_RX_RESET: rst_rx_n[event_a[k][1:0]] = event_b[k][0];
        OP_READY: ready_mode = int'(event_a[k]);
        // The register slice and the seed input take seeds while the engines have room
        OP_SEEDS_TAKEN: begin
          for (int i = 0; i < seed_count; i++) begin
            if (seed_state[i] == SEED_PENDING && seed_not_before[i] <= longint'(event_a[k])) begin
              fail($sformatf("seed %04h of timeslice %0d, offered from core cycle %0.1f, not taken by %0.1f",
                             seed_word[i][95:80], seed_word[i][79:64], real'(seed_not_before[i]) / 1000.0,
                             real'(now_mcyc()) / 1000.0));
              break;
            end
          end
        end
        OP_HOLD_END: hold_end();
        default: fail($sformatf("unknown control event %0d", event_op[k]));
      endcase
    end
  end

  // ROAD READY
  always @(negedge core_clk) begin
    ready_lfsr <= {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
    case (ready_mode)
      0: road_ready <= 1'b1;
      1: road_ready <= 1'b0;
      default: road_ready <= ready_lfsr[3:2] != 2'b00;
    endcase
  end

  // SEEDS

  always @(posedge core_clk) begin
    seed_fire = 1'b0;
    if (rst_core_n && seed_valid && seed_ready) begin
      seed_fire = 1'b1;
      seed_taken(seed_current);
    end
  end

  function automatic bit seed_waits(input int i, input longint now);
    return seed_state[i] == SEED_TAKEN && now < seed_open_min[i];
  endfunction

  function automatic int seeds_waiting(input longint now);
    int count;
    count = 0;
    foreach (ahead[k]) begin
      if (seed_waits(ahead[k], now)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic seed_taken(input int i);
    longint now;
    now = now_mcyc();
    seed_state[i] = SEED_TAKEN;
    seed_taken_time[i] = now;
    seeds_in_flight++;
    takes_total++;
    hold_last_take = core_cycles;
    if (seed_mode[i] == MODE_LATE || now >= seed_open_min[i]) begin
      return;
    end
    for (int k = ahead.size() - 1; k >= 0; k--) begin
      if (!seed_waits(ahead[k], now)) begin
        ahead.delete(k);
      end
    end
    ahead.push_back(i);
    if (ahead.size() > SEEDS_AHEAD) begin
      fail({$sformatf("seed %04h taken at core cycle %0.1f, before timeslice %0d could open at %0.1f, ",
                      seed_word[i][95:80], real'(now) / 1000.0, seed_word[i][79:64], real'(seed_open_min[i]) / 1000.0),
            $sformatf("behind seeds %04h and %04h that wait for theirs", seed_word[ahead[0]][95:80],
                      seed_word[ahead[1]][95:80])});
    end
  endtask

  initial begin
    seed_current = 0;
    wait (case_running);
    forever begin
      @(negedge bench_clk);
      if (!rst_core_n) begin
        if (seed_valid) begin
          seed_state[seed_current] = SEED_WITHDRAWN;
          seed_current++;
        end
        seed_valid = 1'b0;
      end else begin
        if (seed_valid && seed_fire) begin
          seed_current++;
          seed_valid = 1'b0;
        end
        while (!seed_valid && seed_current < seed_count && now_mcyc() >= seed_offer_until[seed_current]) begin
          seed_state[seed_current] = SEED_WITHDRAWN;
          seed_current++;
        end
        if (!seed_valid && seed_current < seed_count && now_mcyc() >= seed_not_before[seed_current]) begin
          seed_data = seed_word[seed_current];
          seed_valid = 1'b1;
        end
      end
    end
  end

  // A seed without a road stops the wait only until no road can come, after which the end of the run reports it
  function automatic bit seeds_quiet();
    longint now;
    longint since;
    now = now_mcyc();
    if (seed_valid) begin
      return 1'b0;
    end
    if (seed_current < seed_count && seed_not_before[seed_current] <= now) begin
      return 1'b0;
    end
    for (int i = 0; i < seed_count; i++) begin
      if (seed_state[i] == SEED_TAKEN) begin
        since = seed_taken_time[i] > seed_close_max[i] ? seed_taken_time[i] : seed_close_max[i];
        if (now < since + LATE_SETTLE) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // A seed with no road is judged dropped once its timeslice has surely closed and the engines had time.
  task automatic settle_late();
    longint now;
    longint since;
    now = now_mcyc();
    for (int i = 0; i < seed_count; i++) begin
      if (seed_state[i] != SEED_TAKEN) begin
        continue;
      end
      if (seed_mode[i] == MODE_EXACT || seed_mode[i] == MODE_SUBSET || seed_mode[i] == MODE_VOIDED) begin
        continue;
      end
      if ((seed_mode[i] == MODE_ANY || seed_mode[i] == MODE_INCOMPLETE_OR_LATE)
          && seed_taken_time[i] < seed_late_min[i]) begin
        continue;
      end
      since = seed_taken_time[i] > seed_close_max[i] || seed_mode[i] == MODE_LATE ? seed_taken_time[i]
                                                                                   : seed_close_max[i];
      if (now >= since + LATE_SETTLE) begin
        seed_state[i] = SEED_DROPPED;
        seeds_in_flight--;
        seeds_late++;
      end
    end
  endtask

  // ROADS
  bit road_held;
  logic [ROAD_W-1:0] road_held_data;

  task automatic check_road(input logic [ROAD_W-1:0] road);
    int i;
    logic [ROAD_W-1:0] expected;
    logic [ROAD_W-1:0] got;
    logic [SEED_W-1:0] seed;
    int first;
    int last;
    int reached;
    logic [31:0] mask;
    logic [18:0] position;
    longint now;
    now = now_mcyc();
    i = seed_index[road[127:112]];
    if (i < 0) begin
      fail($sformatf("road of unknown seed %04h: %032h", road[127:112], road));
      return;
    end
    seed = seed_word[i];
    if (seed_state[i] != SEED_TAKEN) begin
      fail($sformatf("road of seed %04h in state %0d (no road expected now): %032h", road[127:112],
                     seed_state[i], road));
      return;
    end
    seed_state[i] = SEED_ROAD;
    seeds_in_flight--;
    roads_seen++;
    if (now < seed_open_min[i]) begin
      fail($sformatf("road of seed %04h before its timeslice %0d could open at core cycle %0.1f: %032h",
                     road[127:112], seed[79:64], real'(seed_open_min[i]) / 1000.0, road));
      return;
    end
    if (seed_taken_time[i] > seed_close_max[i]) begin
      fail($sformatf("road of seed %04h taken after its timeslice %0d closed: %032h", road[127:112],
                     seed[79:64], road));
      return;
    end
    if (seed_mode[i] == MODE_LATE) begin
      fail($sformatf("road of seed %04h that must be dropped as late: %032h", road[127:112], road));
      return;
    end
    if (!road[95] && seed_mode[i] == MODE_SUBSET) begin
      // The mask lies between the layers that kept hits must find and those that any hit of the fill can
      mask = road[84:53];
      expected = {seed_road[i][127:95], 5'($countones(mask)), seed_road[i][89:85], mask, seed_road[i][52:0]};
      if (road !== expected || (mask & ~seed_road[i][84:53]) != 0 || (seed_must[i] & ~mask) != 0) begin
        fail({$sformatf("road of seed %04h timeslice %0d after a pool overflow\n    got      %032h\n", road[127:112],
                        seed[79:64], road),
              $sformatf("    layer mask from %08h to %08h", seed_must[i], seed_road[i][84:53])});
      end
      return;
    end
    if (!road[95]) begin
      expected = seed_road[i];
      if (seed_mode[i] == MODE_INCOMPLETE_OR_LATE) begin
        fail($sformatf("complete road of seed %04h that cannot finish before its timeslice closes: %032h",
                       road[127:112], road));
      end else if (road !== expected) begin
        fail($sformatf("road of seed %04h timeslice %0d\n    got      %032h\n    expected %032h", road[127:112],
                       seed[79:64], road, expected));
      end
      return;
    end
    roads_incomplete++;
    incomplete_since_reset++;
    if (seed_mode[i] == MODE_EXACT || seed_mode[i] == MODE_SUBSET) begin
      fail($sformatf("incomplete road of seed %04h that must complete: %032h", road[127:112], road));
      return;
    end
    if (now < seed_close_min[i]) begin
      fail($sformatf("incomplete road of seed %04h before its timeslice %0d could close: %032h", road[127:112],
                     seed[79:64], road));
      return;
    end
    // An incomplete road must equal the model's walk cut at the layer it reached
    first = int'(seed[63:59]);
    last = int'(seed[58:54]);
    reached = int'(road[89:85]);
    if (reached < first || reached >= last) begin
      fail($sformatf("incomplete road of seed %04h reached layer %0d outside %0d to %0d: %032h", road[127:112],
                     reached, first, last - 1, road));
      return;
    end
    mask = seed_road[i][84:53] & ((32'h1 << (reached + 1)) - 32'h1);
    position = reached == first ? seed[53:35] : trace_position[seed_trace[i] + reached - first - 1];
    expected = {seed[95:64], 1'b1, 5'($countones(mask)), 5'(reached), mask, position, seed_road[i][33:0]};
    got = road;
    if (got !== expected) begin
      fail($sformatf("incomplete road of seed %04h timeslice %0d\n    got      %032h\n    expected %032h",
                     road[127:112], seed[79:64], got, expected));
    end
  endtask

  // The register slice takes a seed whenever it has room, so the link is ready while it holds fewer than two
  // seeds and all of them wait for their timeslice.
  int cycles_out_of_reset = 0;
  int seed_waiting_count;

  always @(posedge core_clk) begin
    if (judging) begin
      if (!rst_core_n) begin
        if (road_valid !== 1'b0 || seed_ready !== 1'b0) begin
          fail($sformatf("road_valid %b or seed_ready %b high during the core reset", road_valid, seed_ready));
        end
        road_held = 1'b0;
        cycles_out_of_reset = 0;
      end else begin
        if ($isunknown({road_valid, seed_ready})) begin
          fail("road_valid or seed_ready unknown");
        end
        seed_waiting_count = seeds_waiting(now_mcyc());
        if (cycles_out_of_reset >= SEED_READY_CYCLES && seeds_in_flight == seed_waiting_count
            && seed_waiting_count < SEEDS_AHEAD && seed_ready !== 1'b1) begin
          fail($sformatf("seed_ready low while the seed link holds %0d seeds", seed_waiting_count));
        end
        cycles_out_of_reset++;
        if (road_held && (road_valid !== 1'b1 || road_data !== road_held_data)) begin
          fail("road changed or withdrawn before it was taken");
        end
        if (road_valid && $isunknown(road_data)) begin
          fail("road_data unknown while road_valid");
        end
        if (road_valid && road_ready) begin
          roads_total++;
          check_road(road_data);
        end
        road_held = road_valid && !road_ready;
        road_held_data = road_data;
      end
    end
  end

  // APB MASTER
  // Inputs change an eighth of a period after the rising edge of the APB clock, as from a register on that edge.
  realtime apb_idle_since = -1.0;

  task automatic apb_next_cycle();
    @(posedge apb_clock);
    #(apb_period / 8.0);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int cycles;
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;
    while (!rst_apb_n) begin
      @(posedge rst_apb_n);
    end
    // back to back with the previous transfer where it has just ended
    if ($realtime != apb_idle_since) begin
      apb_next_cycle();
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_next_cycle();
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      @(posedge apb_clock or negedge rst_apb_n);
      if (!rst_apb_n) begin
        aborted = 1'b1;
        break;
      end
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready unknown during a transfer to %03h", address));
      end
      if (apb_pready) begin
        error = apb_pslverr;
        read_data = apb_prdata;
        if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata))) begin
          fail($sformatf("unknown APB response from %03h", address));
        end
        break;
      end
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("APB transfer to %03h gets no ready", address));
        break;
      end
    end
    if (aborted) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      while (!rst_apb_n) begin
        @(posedge rst_apb_n);
      end
    end else begin
      #(apb_period / 8.0);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_idle_since = $realtime;
    end
  endtask

  // APB OUTPUT TIMING
  // The slave answers the rising edge of its clock. Sampled a quarter period after each edge, its outputs may
  // change only across a rising edge, or where a reset asserts.
  bit apb_reset_seen;
  realtime apb_release_time = 0.0;
  realtime core_release_time = 0.0;

  always @(posedge rst_apb_n) begin
    apb_release_time = $realtime;
  end

  always @(posedge rst_core_n) begin
    core_release_time = $realtime;
  end

  always @(negedge rst_apb_n or negedge rst_core_n) begin
    apb_reset_seen = 1'b1;
  end

  initial begin
    logic [33:0] after_rise;
    wait (judging);
    forever begin
      @(posedge apb_clock);
      #(apb_period / 4.0);
      after_rise = {apb_pready, apb_pslverr, apb_prdata};
      apb_reset_seen = 1'b0;
      @(negedge apb_clock);
      #(apb_period / 4.0);
      if (!apb_reset_seen && rst_apb_n && rst_core_n && {apb_pready, apb_pslverr, apb_prdata} !== after_rise) begin
        fail($sformatf("APB outputs %b %b %08h changed to %b %b %08h after a falling edge of the APB clock",
                       after_rise[33], after_rise[32], after_rise[31:0], apb_pready, apb_pslverr, apb_prdata));
      end
    end
  end

  function automatic string register_name(input logic [11:0] address);
    string names [10] = '{"ID", "CONTROL", "STATUS", "RELEASES", "TIMEOUT_RELEASES", "MARKER_MISMATCHES",
                          "SEEDS_ACCEPTED", "SEEDS_LATE", "ROADS", "ROADS_INCOMPLETE"};
    string partition_names [12] = '{"WORDS_INSERTED", "DROP_RANGE", "DROP_FULL", "DROP_NO_TIMESLICE",
                                     "DROP_POOL", "QUEUE_FULL", "LATE_MARKERS", "ELASTIC_MIN", "ELASTIC_MAX",
                                     "QUEUE_MAX", "LOOKUPS", "LOOKUPS_RETIRED"};
    string engine_names [3] = '{"ENGINE_STEPS", "ENGINE_MAX_LATENCY", "ENGINE_ROADS"};
    int r;
    if (address < 12'h028) begin
      return names[int'(address[5:2])];
    end
    if (address >= 12'h100 && address < 12'h300) begin
      r = int'(address[6:2]);
      return $sformatf("partition %0d %s", (address - 12'h100) >> 7,
                       r < 12 ? partition_names[r] : $sformatf("R%0d", r));
    end
    if (address >= 12'h400 && address[5:2] < 3) begin
      return $sformatf("engine %0d %s", (address - 12'h400) >> 6, engine_names[int'(address[5:2])]);
    end
    return $sformatf("%03h", address);
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output bit ok);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, value, error, aborted);
    ok = !error && !aborted;
    if (!ok) begin
      fail($sformatf("read of %s ended with %s", register_name(address), aborted ? "an APB reset" : "PSLVERR"));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] low, input logic [31:0] high);
    logic [31:0] value;
    bit ok;
    read_register(address, value, ok);
    if (ok && (value < low || value > high)) begin
      if (low == high) begin
        fail($sformatf("%s reads %0d, expected %0d", register_name(address), value, low));
      end else begin
        fail($sformatf("%s reads %0d, expected %0d to %0d", register_name(address), value, low, high));
      end
    end
  endtask

  function automatic logic [11:0] engine_register(input int engine, input int offset);
    return 12'('h400 + 'h40 * engine + offset);
  endfunction

  // Sum of one engine register over all engines, and the core cycle in the middle of the reads
  task automatic read_engines(input int offset, output longint sum, output real middle);
    logic [31:0] value;
    bit ok;
    real started;
    started = $realtime;
    sum = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      read_register(engine_register(engine, offset), value, ok);
      sum += longint'(value);
    end
    middle = ($realtime + started) / 2.0 / core_period;
  endtask

  // APB PLAYER
  initial begin
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    bit aborted;
    bit ok;
    longint steps_start;
    longint steps_end;
    longint sum;
    real cycle_start;
    real cycle_end;
    real since_release;
    string answer;
    int figure;
    apb_step = 0;
    wait (case_running);
    for (int k = 0; k < event_count; k++) begin
      if (event_op[k] < OP_RD_EQ) begin
        continue;
      end
      apb_step = k;
      wait_until(event_time[k]);
      case (event_op[k])
        OP_RD_EQ: expect_register(event_a[k][11:0], event_b[k], event_b[k]);
        OP_RD_RANGE: expect_register(event_a[k][11:0], event_b[k], event_c[k]);
        OP_RD_SHOW: begin
          read_register(event_a[k][11:0], value, ok);
          $display("BENCH %s %0d", register_name(event_a[k][11:0]), value);
          if (ok && (value < event_b[k] || value > event_c[k])) begin
            fail($sformatf("%s reads %0d, expected %0d to %0d", register_name(event_a[k][11:0]), value,
                           event_b[k], event_c[k]));
          end
        end
        OP_RD_CLEAN: begin
          low = clean() ? event_b[k] : 32'h0;
          high = clean() ? event_b[k] : event_c[k];
          expect_register(event_a[k][11:0], low, high);
        end
        OP_RD_ERR: begin
          apb_transfer(1'b0, event_a[k][11:0], 32'h0, value, error, aborted);
          if (!error) begin
            fail($sformatf("read of %s ends without PSLVERR", register_name(event_a[k][11:0])));
          end
        end
        // ID, strictly (argument 0) or where PSLVERR is allowed (argument 1)
        OP_RD_ID: begin
          apb_transfer(1'b0, 12'h000, 32'h0, value, error, aborted);
          if (event_a[k] == 0 && (error || aborted)) begin
            fail($sformatf("read of ID ends with %s", aborted ? "an APB reset" : "PSLVERR"));
          end else if (!error && !aborted && value !== ID_VALUE) begin
            fail($sformatf("read of ID gives %08h without PSLVERR, expected %08h", value, ID_VALUE));
          end
        end
        OP_WR_ERR, OP_WR_ANY: begin
          apb_transfer(1'b1, event_a[k][11:0], event_b[k], value, error, aborted);
          if (event_op[k] == OP_WR_ERR && !error) begin
            fail($sformatf("write of %s ends without PSLVERR", register_name(event_a[k][11:0])));
          end
        end
        OP_CLEAR: begin
          apb_transfer(1'b1, 12'h004, 32'h1, value, error, aborted);
          if (error || aborted) begin
            fail("write of CONTROL.clear ends with PSLVERR");
          end
          roads_seen = 0;
          roads_incomplete = 0;
          seeds_late = 0;
          // a clear between two phases of a run must come before the first lane word of the second
          if (event_a[k] != 0 && now_mcyc() > longint'(event_a[k])) begin
            fail($sformatf("counters cleared at core cycle %0.1f, after the next phase may start at %0.1f",
                           real'(now_mcyc()) / 1000.0, real'(event_a[k]) / 1000.0));
          end
        end
        // Seeds are judged only once every seed has been offered, which keeps a long burst fast
        OP_WAIT_QUIET: begin
          while (!seeds_quiet()) begin
            @(posedge bench_clk);
            if (!seed_valid && (seed_current == seed_count || seed_not_before[seed_current] > now_mcyc())) begin
              settle_late();
            end
          end
          settle_late();
        end
        OP_LINK_COUNTERS: begin
          expect_register(12'h020, roads_seen, roads_seen);
          expect_register(12'h024, roads_incomplete, roads_incomplete);
          expect_register(12'h018, roads_seen, roads_seen);
          expect_register(12'h01C, seeds_late, seeds_late);
          $display("BENCH roads %0d, incomplete %0d, seeds dropped as late %0d", roads_seen, roads_incomplete,
                   seeds_late);
        end
        OP_STEPS_START: read_engines(0, steps_start, cycle_start);
        OP_STEPS_END: begin
          read_engines(0, steps_end, cycle_end);
          figure = int'(1000.0 * real'(steps_end - steps_start) / real'(ENGINES) / (cycle_end - cycle_start));
          $display("BENCH %0d layer steps over %0.0f core cycles", steps_end - steps_start, cycle_end - cycle_start);
          // the second figure is measured while the seed link is kept full
          if (event_b[k] == 1) begin
            $display("FIGURE steps_per_kcycle_full_link %0d", figure);
          end else begin
            $display("FIGURE steps_per_kcycle %0d", figure);
          end
          if (figure < int'(event_a[k])) begin
            fail($sformatf("%0d layer steps per engine and 1000 cycles, the specified sustained rate is %0d", figure,
                           event_a[k]));
          end
        end
        // ID after an idle bus of the given pclk cycles, which must answer OKAY from eight cycles after the later
        // release of the core and APB resets on (argument 1: the read must start that late)
        OP_RD_ID_GAP: begin
          repeat (event_a[k]) apb_next_cycle();
          apb_idle_since = $realtime;
          since_release = ($realtime - (apb_release_time > core_release_time ? apb_release_time : core_release_time))
                          / apb_period;
          apb_transfer(1'b0, 12'h000, 32'h0, value, error, aborted);
          answer = aborted ? "an APB reset" : error ? "PSLVERR" : "OKAY";
          $display("BENCH read of ID %0.2f pclk cycles after the later reset release, %0d idle cycles: %s",
                   since_release, event_a[k], answer);
          if (event_b[k] == 1 && since_release < 8.0) begin
            fail($sformatf("read of ID after %0d idle cycles starts %0.2f pclk cycles after the reset release",
                           event_a[k], since_release));
          end else if (since_release >= 8.0 && (error || aborted)) begin
            fail($sformatf("read of ID %0.2f pclk cycles after the reset release ends with %s", since_release,
                           answer));
          end
          if (!error && !aborted && value !== ID_VALUE) begin
            fail($sformatf("read of ID gives %08h without PSLVERR, expected %08h", value, ID_VALUE));
          end
        end
        OP_LATENCY_RANGE: begin
          figure = 0;
          for (int engine = 0; engine < ENGINES; engine++) begin
            read_register(engine_register(engine, 4), value, ok);
            $display("BENCH engine %0d ENGINE_MAX_LATENCY %0d", engine, value);
            if (int'(value) > figure) begin
              figure = int'(value);
            end
          end
          if (figure < int'(event_a[k]) || figure > int'(event_b[k])) begin
            fail($sformatf("largest ENGINE_MAX_LATENCY reads %0d, expected %0d to %0d", figure, event_a[k],
                           event_b[k]));
          end
        end
        // every engine's own value, in a case whose seeds reach each engine in turn
        OP_LATENCY_EACH: begin
          if (int'(event_c[k]) != ENGINES) begin
            fail($sformatf("the case sends its latency seeds to %0d engines in turn, the design has %0d", event_c[k],
                           ENGINES));
          end
          for (int engine = 0; engine < ENGINES; engine++) begin
            read_register(engine_register(engine, 4), value, ok);
            $display("BENCH engine %0d ENGINE_MAX_LATENCY %0d", engine, value);
            if (ok && (value < event_a[k] || value > event_b[k])) begin
              fail($sformatf("engine %0d ENGINE_MAX_LATENCY reads %0d, expected %0d to %0d", engine, value,
                             event_a[k], event_b[k]));
            end
          end
        end
        OP_LATENCY_FIGURE: begin
          figure = 0;
          for (int engine = 0; engine < ENGINES; engine++) begin
            read_register(engine_register(engine, 4), value, ok);
            $display("BENCH engine %0d ENGINE_MAX_LATENCY %0d", engine, value);
            if (ok && value == 0) begin
              fail($sformatf("engine %0d made lookups but ENGINE_MAX_LATENCY reads 0", engine));
            end
            if (int'(value) > figure) begin
              figure = int'(value);
            end
          end
          $display("FIGURE lookup_latency_cycles %0d", figure);
        end
        OP_ENGINES_CHECK: begin
          if (event_a[k] == 0) begin
            read_engines(0, sum, cycle_end);
            if (clean() ? sum != longint'(event_b[k]) : sum > longint'(event_b[k])) begin
              fail($sformatf("ENGINE_STEPS add up to %0d, expected %s%0d", sum, clean() ? "" : "at most ",
                             event_b[k]));
            end
            read_engines(8, sum, cycle_end);
            if (sum != longint'(roads_seen)) begin
              fail($sformatf("ENGINE_ROADS add up to %0d, %0d roads seen", sum, roads_seen));
            end
          end else if (event_a[k] == 1) begin
            for (int engine = 0; engine < ENGINES; engine++) begin
              for (int offset = 0; offset < 12; offset += 4) begin
                expect_register(engine_register(engine, offset), 0, 0);
              end
            end
          end else begin
            for (int address = 'h400; address < 'h400 + 'h40 * ENGINES; address += 4) begin
              if (address[5:0] >= 12) begin
                apb_transfer(1'b0, 12'(address), 32'h0, value, error, aborted);
                if (!error) begin
                  fail($sformatf("read of unmapped %03h ends without PSLVERR", address));
                end
              end
            end
            apb_transfer(1'b0, engine_register(ENGINES, 0), 32'h0, value, error, aborted);
            if (!error) begin
              fail($sformatf("read of engine %0d ENGINE_STEPS ends without PSLVERR", ENGINES));
            end
          end
        end
        OP_MIN_INCOMPLETE: begin
          if (incomplete_since_reset < int'(event_a[k])) begin
            fail($sformatf("%0d incomplete roads after a stall, expected at least %0d", incomplete_since_reset,
                           event_a[k]));
          end
        end
        OP_ELASTIC_PRINT: begin
          for (int p = 0; p < PARTITIONS; p++) begin
            read_register(12'('h100 + 'h80 * p + 'h1C), low, ok);
            read_register(12'('h100 + 'h80 * p + 'h20), high, ok);
            $display("BENCH partition %0d elastic buffer occupancy min %0d max %0d", p, low, high);
            if (low > high || high == 0 || high > 16) begin
              fail($sformatf("partition %0d elastic buffer occupancy min %0d max %0d after words flowed", p, low,
                             high));
            end
          end
        end
        // The insert queue has 8 entries, and a word can only wait for a full queue
        OP_QUEUE_PRINT: begin
          read_register(12'('h100 + 'h80 * event_a[k] + 'h14), value, ok);
          read_register(12'('h100 + 'h80 * event_a[k] + 'h24), high, ok);
          $display("BENCH partition %0d QUEUE_FULL %0d QUEUE_MAX %0d", event_a[k], value, high);
          if (high < event_b[k] || high > 8) begin
            fail($sformatf("partition %0d QUEUE_MAX reads %0d, expected %0d to 8", event_a[k], high, event_b[k]));
          end
          if (value < event_c[k]) begin
            fail($sformatf("partition %0d QUEUE_FULL reads %0d, expected at least %0d", event_a[k], value,
                           event_c[k]));
          end
          if (value > 0 && high != 8) begin
            fail($sformatf("partition %0d QUEUE_FULL reads %0d while QUEUE_MAX reads %0d", event_a[k], value,
                           high));
          end
        end
        // Each word that the lane passed on is written or counted in exactly one of R1 to R4
        OP_RD_COUNTED: begin
          sum = 0;
          for (int r = 0; r < 5; r++) begin
            read_register(12'('h100 + 'h80 * event_a[k] + 4 * r), value, ok);
            sum += longint'(value);
          end
          if (sum < longint'(event_b[k]) || sum > longint'(event_c[k])) begin
            fail($sformatf("partition %0d WORDS_INSERTED and the drop counters add up to %0d, expected %0d to %0d",
                           event_a[k], sum, event_b[k], event_c[k]));
          end
        end
        OP_HOLD_START: hold_start();
        OP_END: begin
          finish_run();
          break;
        end
        default: fail($sformatf("unknown APB event %0d", event_op[k]));
      endcase
    end
    if (event_op[event_count - 1] != OP_END) begin
      fail("the event list ends without an end");
      $fatal(1, "BENCH FAIL");
    end
  end

  // END OF RUN
  // The seed input classes the seeds in the order of their take at the pins, and a closed timeslice never opens
  // again, so no seed of a timeslice is answered after one of it taken before it was dropped as late.
  task automatic check_class_order();
    longint answered_last [int];
    longint dropped_first [int];
    int number;
    longint taken;
    for (int i = 0; i < seed_count; i++) begin
      number = int'(seed_word[i][79:64]);
      taken = seed_taken_time[i];
      if (seed_state[i] == SEED_ROAD && (!answered_last.exists(number) || taken > answered_last[number])) begin
        answered_last[number] = taken;
      end
      if (seed_state[i] == SEED_DROPPED && (!dropped_first.exists(number) || taken < dropped_first[number])) begin
        dropped_first[number] = taken;
      end
    end
    foreach (dropped_first[number]) begin
      if (answered_last.exists(number) && answered_last[number] > dropped_first[number]) begin
        fail($sformatf("a seed of timeslice %0d taken at core cycle %0.1f is answered, one taken at %0.1f was dropped",
                       number, real'(answered_last[number]) / 1000.0, real'(dropped_first[number]) / 1000.0));
      end
    end
  endtask

  task automatic finish_run();
    int pending;
    int taken;
    pending = 0;
    taken = 0;
    settle_late();
    for (int i = 0; i < seed_count; i++) begin
      if (seed_state[i] == SEED_PENDING) begin
        pending++;
      end
      if (seed_state[i] == SEED_TAKEN) begin
        taken++;
        if (taken <= 5) begin
          fail($sformatf("seed %04h of timeslice %0d has no road", seed_word[i][95:80], seed_word[i][79:64]));
        end
      end
    end
    if (pending > 0) begin
      fail($sformatf("%0d seeds were never taken", pending));
    end
    if (taken > 0) begin
      fail($sformatf("%0d seeds have no road", taken));
    end
    check_class_order();
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
