// Seed link input that admits seeds of the open timeslice and hands them to the engines.
module hdb_seed_input
  import hdb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // SEED LINK
  input  logic                seed_valid,
  input  logic [SEED_W-1:0]   seed_data,
  output logic                seed_ready,

  // OPEN TIMESLICE
  input  logic                open_valid,
  input  logic [TS_W-1:0]     open_number,         // kept after the close

  // ENGINES
  input  logic [ENGINES-1:0]  engine_free,
  output logic [ENGINES-1:0]  engine_take,
  output logic [SEED_W-1:0]   engine_seed,
  output logic                engine_seed_retired,  // its timeslice closed after the seed was taken

  // COUNTERS
  input  logic                clear,
  output logic [31:0]         accepted,
  output logic [31:0]         late
);

  localparam int ENGINE_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  // ADMISSION AT THE LINK
  // seed_ready is a register, so it is decided from the seed that the link showed in the cycle before:
  // a seed of a newer timeslice, or any seed before the first timeslice opens, is never taken. The
  // 16-bit difference to the open number decides: 0 is the open timeslice (or a closed one while none
  // is open), 1 to 32767 newer, 32768 to 65535 older. After a seed moves, the next one is seen for a
  // cycle before it can move, so the link takes at most one seed every two cycles.
  logic                opened_q;                    // a timeslice has been open since reset
  logic                ready_q;
  logic                link_take;
  logic [TS_W-1:0]     link_difference;
  logic                link_newer;
  logic                head_valid_q;
  logic                head_closed_q;               // the open timeslice closed since the seed was taken
  logic [SEED_W-1:0]   head_q;
  logic                head_leave;
  logic                head_clk;
  logic                accept;
  logic                drop;

  assign seed_ready = ready_q;
  assign link_take = seed_valid & ready_q;
  assign link_difference = seed_data[79:64] - open_number;
  assign link_newer = (link_difference != '0) & ~link_difference[TS_W-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      opened_q <= opened_q | open_valid;
      ready_q <= (opened_q | open_valid) & seed_valid & ~link_take & ~link_newer & (~head_valid_q | head_leave);
    end
  end

  // HEAD REGISTER
  // A seed is classed when it is taken: one of an older or closed timeslice is dropped, one of the open
  // timeslice goes to an engine. If its timeslice closes before an engine is free, it still goes, and
  // the engine ends it at once as retired. The engine writes every seed into its store in the cycle it takes
  // it, with or without steps.
  logic                link_late;
  logic                head_late_q;

  assign link_late = link_difference[TS_W-1] | ((link_difference == '0) & ~open_valid);
  assign drop = head_valid_q & head_late_q;
  assign accept = head_valid_q & ~head_late_q & (engine_free != '0);
  assign head_leave = accept | drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_late_q <= 1'b0;
      head_closed_q <= 1'b0;
    end else if (link_take) begin
      head_valid_q <= 1'b1;
      head_late_q <= link_late;
      head_closed_q <= 1'b0;
    end else if (head_leave) begin
      head_valid_q <= 1'b0;
      head_late_q <= 1'b0;
      head_closed_q <= 1'b0;
    end else if (head_valid_q && !open_valid) begin
      head_closed_q <= 1'b1;
    end
  end

  hdb_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (link_take),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= seed_data;
    end
  end

  // ENGINE CHOICE
  // Round robin: the first free engine above the last one chosen, else the first free one.
  logic [ENGINE_W-1:0] engine_last_q;
  logic [ENGINE_W-1:0] engine_next;
  logic [ENGINES-1:0]  engine_above;

  assign engine_above = engine_free & ~((ENGINES'(2) << engine_last_q) - ENGINES'(1));

  always_comb begin
    engine_next = engine_last_q;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_free[e]) begin
        engine_next = ENGINE_W'(e);
      end
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_above[e]) begin
        engine_next = ENGINE_W'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_last_q <= '0;
    end else if (accept) begin
      engine_last_q <= engine_next;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_take
    assign engine_take[e] = accept & (engine_next == ENGINE_W'(e));
  end

  assign engine_seed = head_q;
  assign engine_seed_retired = head_closed_q | ~open_valid;

  // COUNTERS
  logic [31:0]         accepted_q;
  logic [31:0]         late_q;
  logic                accepted_clk;
  logic                late_clk;

  hdb_clock_gate u_accepted_gate (
    .clk       (clk),
    .enable    (clear | (accept & ~&accepted_q)),
    .test_mode (test_mode),
    .gated_clk (accepted_clk)
  );

  always_ff @(posedge accepted_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_q <= '0;
    end else if (clear) begin
      accepted_q <= '0;
    end else begin
      accepted_q <= accepted_q + 1'b1;
    end
  end

  hdb_clock_gate u_late_gate (
    .clk       (clk),
    .enable    (clear | (drop & ~&late_q)),
    .test_mode (test_mode),
    .gated_clk (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_q <= '0;
    end else if (clear) begin
      late_q <= '0;
    end else begin
      late_q <= late_q + 1'b1;
    end
  end

  assign accepted = accepted_q;
  assign late = late_q;

endmodule
