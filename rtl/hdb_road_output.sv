// Road link output that takes the engines' roads in turn.
module hdb_road_output
  import hdb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // ENGINES
  input  logic [ENGINES-1:0]         engine_valid,
  input  logic [ENGINES*ROAD_W-1:0]  engine_road,
  input  logic [ENGINES-1:0]         engine_urgent,     // a slot waits behind the offered road
  output logic [ENGINES-1:0]         engine_take,

  // ROAD LINK
  output logic                       road_valid,
  output logic [ROAD_W-1:0]          road_data,
  input  logic                       road_ready,

  // COUNTERS
  input  logic                       clear,
  output logic [31:0]                roads,
  output logic [31:0]                roads_incomplete
);

  localparam int ENGINE_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  // ENGINE CHOICE
  // Round robin: the first waiting engine above the last one taken, else the first waiting one. Engines with
  // an urgent road go before the others, because the road that leaves frees the store's read registers,
  // which a finished walk or a free slot waits for. A road is taken whenever the link register is empty or
  // moves on in this cycle. Each engine holds its road until then, so no skid register is needed.
  logic [ENGINE_W-1:0] engine_last_q;
  logic [ENGINE_W-1:0] engine_next;
  logic [ENGINES-1:0]  engine_urgent_valid;
  logic [ENGINES-1:0]  engine_chosen_from;
  logic [ENGINES-1:0]  engine_above;
  logic                take;
  logic [ROAD_W-1:0]   chosen;
  logic [ROAD_W-1:0]   counted;
  logic [4:0]          hits;
  logic                main_valid_q;
  logic                main_free;

  assign engine_urgent_valid = engine_valid & engine_urgent;
  assign engine_chosen_from = (engine_urgent_valid != '0) ? engine_urgent_valid : engine_valid;
  assign engine_above = engine_chosen_from & ~((ENGINES'(2) << engine_last_q) - ENGINES'(1));

  always_comb begin
    engine_next = engine_last_q;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_chosen_from[e]) begin
        engine_next = ENGINE_W'(e);
      end
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_above[e]) begin
        engine_next = ENGINE_W'(e);
      end
    end
  end

  assign main_free = ~main_valid_q | road_ready;
  assign take = (engine_valid != '0) & main_free;

  for (genvar e = 0; e < ENGINES; e++) begin : g_take
    assign engine_take[e] = take & (engine_next == ENGINE_W'(e));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_last_q <= '0;
    end else if (take) begin
      engine_last_q <= engine_next;
    end
  end

  // Hits are counted here from the layer mask. Bit 0 of the mask is never set, because a step always
  // ends on layer 1 or above.
  always_comb begin
    chosen = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_next == ENGINE_W'(e)) begin
        chosen = engine_road[e*ROAD_W +: ROAD_W];
      end
    end
  end

  always_comb begin
    hits = '0;
    for (int layer = 1; layer < 32; layer++) begin
      hits = hits + 5'(chosen[53 + layer]);
    end
  end

  always_comb begin
    counted = chosen;
    counted[94:90] = hits;
  end

  // LINK REGISTER
  logic [ROAD_W-1:0]   main_q;
  logic                main_clk;
  logic                sent;

  assign sent = main_valid_q & road_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
    end else if (main_free) begin
      main_valid_q <= take;
    end
  end

  hdb_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_q <= '0;
    end else begin
      main_q <= counted;
    end
  end

  assign road_valid = main_valid_q;
  assign road_data = main_q;

  // COUNTERS
  logic [31:0]         roads_q;
  logic [31:0]         incomplete_q;
  logic                roads_clk;
  logic                incomplete_clk;

  hdb_clock_gate u_roads_gate (
    .clk       (clk),
    .enable    (clear | (sent & ~&roads_q)),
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

  hdb_clock_gate u_incomplete_gate (
    .clk       (clk),
    .enable    (clear | (sent & main_q[95] & ~&incomplete_q)),
    .test_mode (test_mode),
    .gated_clk (incomplete_clk)
  );

  always_ff @(posedge incomplete_clk or negedge rst_n) begin
    if (!rst_n) begin
      incomplete_q <= '0;
    end else if (clear) begin
      incomplete_q <= '0;
    end else begin
      incomplete_q <= incomplete_q + 1'b1;
    end
  end

  assign roads = roads_q;
  assign roads_incomplete = incomplete_q;

endmodule
