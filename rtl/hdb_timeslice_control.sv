// Release of timeslices to the partitions, epochs, and the open timeslice for seeds and engines.
module hdb_timeslice_control
  import hdb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // PARTITIONS
  input  logic [PARTITIONS-1:0]          arrived,
  input  logic [PARTITIONS-1:0]          arrived_unnumbered,
  input  logic [PARTITIONS*TS_W-1:0]     arrived_number,
  input  logic [PARTITIONS-1:0]          filled,
  output logic                           release_pulse,
  output logic [TS_W-1:0]                release_number,
  output logic [EPOCH_W-1:0]             release_epoch,

  // OPEN TIMESLICE
  output logic                           open_valid,
  output logic [TS_W-1:0]                open_number,
  output logic [EPOCH_W-1:0]             open_epoch,

  // COUNTERS
  input  logic                           clear,
  output logic [31:0]                    releases,
  output logic [31:0]                    timeout_releases,
  output logic [31:0]                    mismatches
);

  localparam int AGE_W = $clog2(RELEASE_TIMEOUT);

  // INPUT REGISTERS
  logic [PARTITIONS-1:0] arrived_q;
  logic [PARTITIONS-1:0] unnumbered_q;
  logic [TS_W-1:0]       arrived_number_held [PARTITIONS];
  logic [PARTITIONS-1:0] filled_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_q <= '0;
      unnumbered_q <= '0;
      filled_q <= '0;
    end else begin
      arrived_q <= arrived;
      unnumbered_q <= arrived_unnumbered;
      filled_q <= filled;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_number
    logic            number_clk;
    logic [TS_W-1:0] number_q;

    hdb_clock_gate u_number_gate (
      .clk       (clk),
      .enable    (arrived[p]),
      .test_mode (test_mode),
      .gated_clk (number_clk)
    );

    always_ff @(posedge number_clk or negedge rst_n) begin
      if (!rst_n) begin
        number_q <= '0;
      end else begin
        number_q <= arrived_number[p*TS_W +: TS_W];
      end
    end

    assign arrived_number_held[p] = number_q;
  end

  // ARRIVALS
  // An arrival that carries the number just released was sent before its partition saw that release,
  // which has already moved the partition on. It belongs to that release and is not counted again.
  // An arrival without a number carries the last release that its partition had seen, and belongs
  // to the release just made when that is an older one.
  logic                  released_any_q;           // a release since reset
  logic [TS_W-1:0]       expected_number;
  logic [PARTITIONS-1:0] last_seen;
  logic [PARTITIONS-1:0] counted;
  logic [PARTITIONS-1:0] numbered;
  logic [PARTITIONS-1:0] unexpected;
  logic                  expected_seen;
  logic                  first_here;
  logic                  numbered_here;
  logic [TS_W-1:0]       numbered_here_number;

  assign expected_number = release_number + 1'b1;

  always_comb begin
    first_here = 1'b0;
    numbered_here = 1'b0;
    numbered_here_number = '0;
    expected_seen = 1'b0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      last_seen[p] = released_any_q & (arrived_number_held[p] == release_number);
      counted[p] = arrived_q[p] & (unnumbered_q[p] ? last_seen[p] : ~last_seen[p]);
      numbered[p] = counted[p] & ~unnumbered_q[p];
      unexpected[p] = (numbered[p] & released_any_q & (arrived_number_held[p] != expected_number))
                    | (~arrived_q[p] & unnumbered_q[p] & released_any_q);
      if (counted[p]) begin
        first_here = 1'b1;
      end
      if (numbered[p]) begin
        numbered_here = 1'b1;
        numbered_here_number = arrived_number_held[p];
      end
      if (numbered[p] && released_any_q && arrived_number_held[p] == expected_number) begin
        expected_seen = 1'b1;
      end
    end
  end

  // RELEASE
  // The release number is the first numbered arrival's, unless an arrival carried the last released
  // number plus one. When no arrival carried a number, the release takes the last number plus one.
  logic                  waiting_q;                // some partition has arrived
  logic [PARTITIONS-1:0] arrived_mask_q;
  logic                  numbered_q;               // a numbered arrival is held
  logic [TS_W-1:0]       first_number_q;
  logic                  expected_q;
  logic [AGE_W-1:0]      age_q;
  logic [PARTITIONS-1:0] arrived_mask_next;
  logic                  all_arrived;
  logic                  timeout;
  logic                  release_now;
  logic [TS_W-1:0]       first_number;
  logic                  take_expected;
  logic [TS_W-1:0]       number_now;

  assign arrived_mask_next = arrived_mask_q | counted;
  assign all_arrived = &arrived_mask_next;
  assign timeout = waiting_q & (age_q == AGE_W'(RELEASE_TIMEOUT - 1));
  assign release_now = (waiting_q | first_here) & (all_arrived | timeout);
  assign first_number = numbered_q ? first_number_q : numbered_here_number;
  assign take_expected = expected_q | expected_seen | ~(numbered_q | numbered_here);
  assign number_now = take_expected ? expected_number : first_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      arrived_mask_q <= '0;
      numbered_q <= 1'b0;
      first_number_q <= '0;
      expected_q <= 1'b0;
      age_q <= '0;
    end else if (release_now) begin
      waiting_q <= 1'b0;
      arrived_mask_q <= '0;
      numbered_q <= 1'b0;
      expected_q <= 1'b0;
      age_q <= '0;
    end else begin
      if (waiting_q) begin
        arrived_mask_q <= arrived_mask_next;
        expected_q <= expected_q | expected_seen;
        age_q <= age_q + 1'b1;
      end else if (first_here) begin
        waiting_q <= 1'b1;
        arrived_mask_q <= arrived_mask_next;
        expected_q <= expected_seen;
        age_q <= AGE_W'(1);
      end
      if (~numbered_q & numbered_here) begin
        numbered_q <= 1'b1;
        first_number_q <= numbered_here_number;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pulse <= 1'b0;
      release_number <= '0;
      release_epoch <= '0;
      released_any_q <= 1'b0;
    end else begin
      release_pulse <= release_now;
      if (release_now) begin
        release_number <= number_now;
        release_epoch <= release_epoch + 1'b1;
        released_any_q <= 1'b1;
      end
    end
  end

  // FILLS
  // The timeslice released before the last release opens when every partition has filled it, and the
  // next release closes it.
  logic                  candidate_valid_q;
  logic [TS_W-1:0]       candidate_number_q;
  logic [EPOCH_W-1:0]    candidate_epoch_q;
  logic [PARTITIONS-1:0] filled_mask_q;
  logic [PARTITIONS-1:0] filled_mask_next;
  logic                  open_now;

  assign filled_mask_next = filled_mask_q | filled_q;
  assign open_now = candidate_valid_q & (&filled_mask_next) & ~release_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_number_q <= '0;
      candidate_epoch_q <= '0;
      filled_mask_q <= '0;
      open_valid <= 1'b0;
      open_number <= '0;
      open_epoch <= '0;
    end else if (release_now) begin
      candidate_valid_q <= released_any_q;
      candidate_number_q <= release_number;
      candidate_epoch_q <= release_epoch;
      filled_mask_q <= '0;
      open_valid <= 1'b0;
    end else begin
      filled_mask_q <= filled_mask_next;
      if (open_now) begin
        candidate_valid_q <= 1'b0;
        open_valid <= 1'b1;
        open_number <= candidate_number_q;
        open_epoch <= candidate_epoch_q;
      end
    end
  end

  // COUNTERS
  logic [31:0]           releases_q;
  logic [31:0]           timeouts_q;
  logic [31:0]           mismatches_q;
  logic [2:0]            unexpected_count;
  logic [32:0]           mismatch_sum;
  logic                  releases_clk;
  logic                  timeouts_clk;
  logic                  mismatches_clk;

  always_comb begin
    unexpected_count = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      unexpected_count = unexpected_count + 3'(unexpected[p]);
    end
  end

  assign mismatch_sum = {1'b0, mismatches_q} + 33'(unexpected_count);

  hdb_clock_gate u_releases_gate (
    .clk       (clk),
    .enable    (clear | (release_now & ~&releases_q)),
    .test_mode (test_mode),
    .gated_clk (releases_clk)
  );

  always_ff @(posedge releases_clk or negedge rst_n) begin
    if (!rst_n) begin
      releases_q <= '0;
    end else if (clear) begin
      releases_q <= '0;
    end else begin
      releases_q <= releases_q + 1'b1;
    end
  end

  hdb_clock_gate u_timeouts_gate (
    .clk       (clk),
    .enable    (clear | (release_now & ~all_arrived & ~&timeouts_q)),
    .test_mode (test_mode),
    .gated_clk (timeouts_clk)
  );

  always_ff @(posedge timeouts_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeouts_q <= '0;
    end else if (clear) begin
      timeouts_q <= '0;
    end else begin
      timeouts_q <= timeouts_q + 1'b1;
    end
  end

  hdb_clock_gate u_mismatches_gate (
    .clk       (clk),
    .enable    (clear | (unexpected != '0)),
    .test_mode (test_mode),
    .gated_clk (mismatches_clk)
  );

  always_ff @(posedge mismatches_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatches_q <= '0;
    end else if (clear) begin
      mismatches_q <= '0;
    end else begin
      mismatches_q <= mismatch_sum[32] ? '1 : mismatch_sum[31:0];
    end
  end

  assign releases = releases_q;
  assign timeout_releases = timeouts_q;
  assign mismatches = mismatches_q;

endmodule
