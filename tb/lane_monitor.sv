// Follows every lane word from the pins to the insert queue and records the lane buffers' occupancy.
`timescale 1ns / 1ps

// One copy is bound into each partition. The lane pins are sampled on the rising edge of rx_clk, where
// the bench's drivers hold them still. The core side is sampled on the falling edge of core_clk, when the
// registers of the last rising edge have settled in the RTL and in the netlist alike. A token seen there
// as offered and accepted moves at the next rising edge.
module partition_watch #(
  parameter bit HANDSHAKE_SEEN = 1'b0             // handshake_direct carries the design's own handshake
) (
  // LANE PINS
  input logic        rx_clk,
  input logic        lane_valid,
  input logic        lane_mark,
  input logic [31:0] lane_data,
  input logic [1:0]  partition_index,

  // CORE PINS
  input logic        core_clk,
  input logic        rst_core_n,
  input logic        ts_arrived,
  input logic        ts_release,
  input logic [15:0] ts_release_number,
  input logic [3:0]  ts_release_epoch,

  // REGISTERS INSIDE
  input logic [3:0]  deskew_count,                // head and store of the deskew buffer
  input logic        token_valid,                 // deskew output register holds a token
  input logic        token_boundary,
  input logic [25:0] token_data,                  // hit, or a boundary's epoch in the low bits
  input logic        boundary_pending,            // insert unit
  input logic [7:0]  entry_valid,                 // insert queue entries
  input logic [4:0]  elastic_write,               // write count on rx_clk, read here without a synchronizer
  input logic [4:0]  elastic_read,
  input logic        handshake_direct
);

  typedef struct {
    logic [25:0] hit;
    logic [15:0] number;
  } lane_word_t;

  typedef struct {
    logic [15:0] number;
    logic [3:0]  epoch;
  } release_t;

  // LANE SIDE
  lane_word_t sent [$];
  logic [15:0] lane_number;
  bit marker_seen = 1'b0;
  int words_sent = 0;
  int markers_sent = 0;
  int before_marker = 0;
  int out_of_range = 0;

  always @(posedge rx_clk) begin
    if (lane_valid === 1'b1 && lane_mark === 1'b1) begin
      lane_number = lane_data[15:0];
      marker_seen = 1'b1;
      markers_sent++;
    end else if (lane_valid === 1'b1 && lane_mark === 1'b0) begin
      if (!marker_seen) begin
        before_marker++;
      end else if (lane_data[20:19] !== partition_index) begin
        out_of_range++;
      end else begin
        sent.push_back('{hit: lane_data[25:0], number: lane_number});
        words_sent++;
      end
    end
  end

  // CORE SIDE
  release_t releases [$];
  release_t boundary;
  bit fill_known = 1'b0;
  logic [15:0] fill_number;
  logic taken;
  logic [4:0] elastic_level;
  int match;
  int words_delivered = 0;
  int words_lost = 0;
  int words_misaligned = 0;
  int words_unknown = 0;
  int boundaries = 0;
  int token_errors = 0;
  int handshake_mismatches = 0;
  int deskew_peak = 0;
  int held_peak = 0;
  int elastic_peak = 0;
  longint core_cycle = 0;
  longint arrival_cycle = -1;
  int longest_wait = -1;

  assign taken = token_valid & (token_boundary ? ~boundary_pending : ~&entry_valid);
  assign elastic_level = elastic_write - elastic_read;

  // The bench holds every reset pin high for its first cycles, so that the resets see an edge. The state is
  // unknown until the first reset, so nothing is judged before it.
  bit reset_seen = 1'b0;

  always @(negedge rst_core_n) begin
    reset_seen = 1'b1;
  end

  always @(negedge core_clk) begin
    core_cycle++;
    if (rst_core_n !== 1'b1 || !reset_seen) begin
      releases.delete();
      fill_known = 1'b0;
      arrival_cycle = -1;
    end else begin
      // Occupancy
      if (!$isunknown(deskew_count) && int'(deskew_count) > deskew_peak) begin
        deskew_peak = int'(deskew_count);
      end
      if (!$isunknown(elastic_level) && int'(elastic_level) > elastic_peak) begin
        elastic_peak = int'(elastic_level);
      end
      if (!$isunknown({deskew_count, elastic_level}) && int'(deskew_count) + int'(elastic_level) > held_peak) begin
        held_peak = int'(deskew_count) + int'(elastic_level);
      end

      // Wait at the deskew head. It counts from the cycle after the arrival pulse, in which the timeslice control
      // has registered the arrival, as the specification counts its timeout.
      if (ts_arrived === 1'b1) begin
        arrival_cycle = core_cycle + 1;
      end
      if (ts_release === 1'b1) begin
        releases.push_back('{number: ts_release_number, epoch: ts_release_epoch});
        if (arrival_cycle >= 0 && int'(core_cycle - arrival_cycle) > longest_wait) begin
          longest_wait = int'(core_cycle - arrival_cycle);
        end
        arrival_cycle = -1;
      end

      if (HANDSHAKE_SEEN && taken !== handshake_direct) begin
        handshake_mismatches++;
      end

      // Tokens into the insert queue. A boundary without a release, a boundary of another epoch than its
      // release and an unknown handshake are token errors.
      if (taken === 1'b1 && token_boundary === 1'b1) begin
        boundaries++;
        if (releases.size() == 0) begin
          token_errors++;
          fill_known = 1'b0;
        end else begin
          boundary = releases.pop_front();
          fill_known = 1'b1;
          fill_number = boundary.number;
          if (token_data[3:0] !== boundary.epoch) begin
            token_errors++;
          end
        end
      end else if (taken === 1'b1) begin
        match = -1;
        foreach (sent[k]) begin
          if (sent[k].hit === token_data) begin
            match = k;
            break;
          end
        end
        if (match < 0) begin
          words_unknown++;
        end else begin
          words_delivered++;
          words_lost += match;
          if (!fill_known || sent[match].number !== fill_number) begin
            words_misaligned++;
          end
          for (int k = 0; k <= match; k++) begin
            void'(sent.pop_front());
          end
        end
      end else if (taken !== 1'b0) begin
        token_errors++;
      end
    end
  end

  // Words still on their way when the run ends count as lost, so a run cut short never passes.
  final begin
    $display("FOUR_LANE partition=%0d words=%0d delivered=%0d lost=%0d misaligned=%0d unknown=%0d", partition_index,
             words_sent, words_delivered, words_lost + sent.size(), words_misaligned, words_unknown);
    $display("FOUR_LANE partition=%0d before_marker=%0d out_of_range=%0d markers=%0d boundaries=%0d",
             partition_index, before_marker, out_of_range, markers_sent, boundaries);
    $display("FOUR_LANE partition=%0d token_errors=%0d", partition_index, token_errors);
    $display("FOUR_LANE partition=%0d deskew_peak=%0d elastic_peak=%0d held_peak=%0d longest_wait_cycles=%0d",
             partition_index, deskew_peak, elastic_peak, held_peak, longest_wait);
    if (HANDSHAKE_SEEN) begin
      $display("FOUR_LANE partition=%0d handshake_mismatches=%0d", partition_index, handshake_mismatches);
    end
  end

endmodule

// One copy is bound into the bench. It measures each lane clock and the skew of each marker at the pins.
module lane_monitor;

  import hdb_pkg::*;

  real first_rise [PARTITIONS];
  real last_rise [PARTITIONS];
  int rises [PARTITIONS];
  real marker_time [PARTITIONS][int];

  for (genvar lane = 0; lane < PARTITIONS; lane++) begin : lanes
    initial begin
      rises[lane] = 0;
    end

    always @(posedge padma_hdb_tb.rx_clk[lane]) begin
      if (rises[lane] == 0) begin
        first_rise[lane] = $realtime;
      end
      last_rise[lane] = $realtime;
      rises[lane]++;
      if (padma_hdb_tb.lane_valid[lane] === 1'b1 && padma_hdb_tb.lane_mark[lane] === 1'b1) begin
        marker_time[lane][int'(padma_hdb_tb.lane_data[lane][15:0])] = $realtime;
      end
    end
  end

  final begin
    real period;
    real rx_period;
    real earliest;
    real latest;
    int early_lane;
    int late_lane;
    bit complete;
    bit numbers [int];
    rx_period = padma_hdb_tb.core_period * 4.0 / 3.0;
    $display("FOUR_LANE core_period_ns=%0.4f", padma_hdb_tb.core_period);
    for (int lane = 0; lane < PARTITIONS; lane++) begin
      period = rises[lane] > 1 ? (last_rise[lane] - first_rise[lane]) / real'(rises[lane] - 1) : 0.0;
      $display("FOUR_LANE rx_clk=%0d phase_ns=%0.4f period_ns=%0.4f rises=%0d", lane, padma_hdb_tb.rx_phase[lane],
               period, rises[lane]);
    end
    // Skew of each timeslice that every lane marked, in ns and in lane words
    for (int lane = 0; lane < PARTITIONS; lane++) begin
      foreach (marker_time[lane][number]) begin
        numbers[number] = 1'b1;
      end
    end
    foreach (numbers[number]) begin
      complete = 1'b1;
      for (int lane = 0; lane < PARTITIONS; lane++) begin
        complete &= marker_time[lane].exists(number);
      end
      if (!complete) begin
        $display("FOUR_LANE timeslice=%0d incomplete", number);
        continue;
      end
      earliest = marker_time[0][number];
      latest = earliest;
      early_lane = 0;
      late_lane = 0;
      for (int lane = 1; lane < PARTITIONS; lane++) begin
        if (marker_time[lane][number] < earliest) begin
          earliest = marker_time[lane][number];
          early_lane = lane;
        end
        if (marker_time[lane][number] > latest) begin
          latest = marker_time[lane][number];
          late_lane = lane;
        end
      end
      $display("FOUR_LANE timeslice=%0d skew_ns=%0.3f skew_words=%0.3f early_lane=%0d late_lane=%0d", number,
               latest - earliest, (latest - earliest) / rx_period, early_lane, late_lane);
    end
  end

endmodule
