// Deskew buffer that holds a lane's words at each marker until the timeslice is released.
module hdb_deskew
  import hdb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          partition_index,
  input  logic                enable,              // clearing sweep done
  input  logic                test_mode,

  // ELASTIC BUFFER
  input  logic [HIT_W:0]      rd_word,             // {mark, data[25:0]}
  input  logic                rd_empty,
  output logic                rd_en,
  input  logic                rd_marker_held,      // a marker waits in the elastic buffer

  // TIMESLICE CONTROL
  output logic                ts_arrived,
  output logic                ts_arrived_unnumbered,
  output logic [TS_W-1:0]     ts_arrived_number,   // the last release seen, when unnumbered
  input  logic                ts_release,
  input  logic [TS_W-1:0]     ts_release_number,
  input  logic [EPOCH_W-1:0]  ts_release_epoch,

  // TOKENS TO INSERT
  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_boundary,        // 1: boundary of a release, 0: hit
  output logic [EPOCH_W-1:0]  out_epoch,           // boundary only
  output logic [HIT_W-1:0]    out_hit,             // hit only

  // COUNT PULSES
  output logic                drop_range,
  output logic                drop_no_timeslice,
  output logic                late_marker,

  // INSERT PRIORITY
  output logic                backlog              // words pile up behind the insert queue
);

  localparam int DEPTH = 12;

  typedef enum logic [1:0] {
    DROP = 2'd0,
    PASS = 2'd1,
    WAIT = 2'd2
  } state_t;

  // RELEASE INPUT REGISTERS
  // Releases wait here while the insert queue holds the output register, or while the armed
  // marker is still behind words of the old fill. Each one still to be handled is counted, and its
  // epoch follows from the newest one, since epochs count releases.
  logic [1:0]         release_count_q;              // releases not yet handled, at most 3
  logic [EPOCH_W-1:0] release_epoch_q;
  logic               release_q;
  logic               release_taken;                // the head can take the oldest release
  logic [EPOCH_W-1:0] boundary_epoch;
  logic               advance;                      // the output register can take a token
  logic               out_valid_q;
  logic               out_boundary_q;

  assign release_q = release_count_q != '0;
  assign boundary_epoch = release_epoch_q - EPOCH_W'(release_count_q - 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count_q <= '0;
    end else if (ts_release & ~(release_taken & advance)) begin
      release_count_q <= (&release_count_q) ? release_count_q : release_count_q + 2'd1;
    end else if (~ts_release & release_taken & advance) begin
      release_count_q <= release_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ts_release) begin
      release_epoch_q <= ts_release_epoch;
    end
  end

  // HOLD BUFFER
  // The buffer is a head register in front of an 11-entry store, 12 words in all. The marker
  // logic reads only the head register, so its pop decision does not wait for the store's
  // read multiplexer, and the store is read through a one-hot select to keep that multiplexer
  // shallow. Entries keep the marker flag and the low 26 bits, which hold both a hit and a
  // marker number.
  localparam int STORE_DEPTH = DEPTH - 1;

  logic [HIT_W:0] entry_q [STORE_DEPTH];
  logic [3:0]     write_index_q;
  logic [STORE_DEPTH-1:0] read_select_q;
  logic [HIT_W:0] store_word;
  logic [3:0]     count_q;                          // head and store together
  logic           store_filled;
  logic           head_free;
  logic           pop;
  logic [HIT_W:0] head_q;
  logic           head_valid_q;
  logic           head_clk;

  assign rd_en = ~rd_empty & (count_q < 4'(DEPTH));

  assign store_filled = count_q != {3'd0, head_valid_q};
  assign head_free = ~head_valid_q | pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_select_q <= STORE_DEPTH'(1);
      count_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (rd_en) begin
        write_index_q <= write_index_q == 4'(STORE_DEPTH - 1) ? '0 : write_index_q + 4'd1;
      end
      if (head_free) begin
        head_valid_q <= store_filled;
      end
      if (head_free & store_filled) begin
        read_select_q <= {read_select_q[STORE_DEPTH-2:0], read_select_q[STORE_DEPTH-1]};
      end
      count_q <= count_q + {3'd0, rd_en} - {3'd0, pop};
    end
  end

  always_comb begin
    store_word = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_word = store_word | (entry_q[i] & {(HIT_W + 1){read_select_q[i]}});
    end
  end

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : gen_entry
    logic           entry_clk;
    logic [HIT_W:0] word_q;

    hdb_clock_gate u_gate (
      .clk       (clk),
      .enable    (rd_en & (write_index_q == 4'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= rd_word;
    end

    assign entry_q[i] = word_q;
  end

  hdb_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free & store_filled),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= store_word;
  end

  // HEAD WORD
  logic            head_mark;
  logic [TS_W-1:0] head_number;
  logic            head_in_range;

  assign head_mark = head_q[HIT_W];
  assign head_number = head_q[TS_W-1:0];
  assign head_in_range = head_q[20:19] == partition_index;

  // MARKER STATE
  state_t          state_q;
  state_t          state_next;
  logic [TS_W-1:0] last_number_q;                   // last released number
  logic            released_q;                      // a release was seen since reset
  logic            late;
  logic            emit_boundary;
  logic            emit_hit;
  logic            count_range;
  logic            count_no_timeslice;
  logic            count_late;

  // ARRIVAL AT ENTRY
  // A marker reports its arrival as it enters the buffer, so that the partition's own insert
  // backlog does not delay the release. Only a marker that finds no other marker in the buffer
  // and no release waiting is armed this way, so that the next release is its own. Any other
  // marker reports at the head. The armed marker is always the oldest marker held, and it waits
  // at the head for its release.
  logic            entry_mark;
  logic            entry_first;
  logic            entry_is_last;
  logic            entry_arrival;
  logic            entry_claim;
  logic [3:0]      markers_q;                       // markers in the head and the store
  logic            armed_q;
  logic            marker_pop;
  logic            head_arrival;

  // ARRIVAL FROM THE ELASTIC BUFFER
  // A backlog deeper than this buffer keeps the marker in the elastic buffer, where only its flag
  // is seen. The partition then reports an arrival without a number, which carries the last
  // release that it has seen instead, so that the timeslice control can tell it from one sent
  // before that release. It is reported only in PASS with no marker and no release held here, so
  // that the marker is the lane's next one. Releases then wait for that marker, which is armed as
  // it enters, unless a late number shows that the report was wrong. A lane reset that removes the
  // marker from the elastic buffer ends the wait, so that a dead lane cannot hold a release.
  logic            elastic_arrival;
  logic            reported_q;

  assign entry_mark = rd_en & rd_word[HIT_W];
  assign entry_first = enable & entry_mark & (markers_q == '0);
  assign entry_is_last = released_q & (rd_word[TS_W-1:0] == last_number_q);
  assign entry_arrival = entry_first & ~reported_q & ~release_q & ~ts_release & ~entry_is_last;
  assign entry_claim = entry_first & reported_q & (release_q | ts_release | ~entry_is_last);
  assign elastic_arrival = enable & rd_marker_held & ~entry_mark & (markers_q == '0) & ~reported_q
                         & ~release_q & ~ts_release & (state_q == PASS);
  assign marker_pop = pop & head_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      markers_q <= '0;
      armed_q <= 1'b0;
      reported_q <= 1'b0;
    end else begin
      markers_q <= markers_q + {3'd0, entry_mark} - {3'd0, marker_pop};
      if (entry_arrival | entry_claim) begin
        armed_q <= 1'b1;
      end else if (marker_pop) begin
        armed_q <= 1'b0;
      end
      if (elastic_arrival) begin
        reported_q <= 1'b1;
      end else if (entry_mark | ~rd_marker_held) begin
        reported_q <= 1'b0;
      end
    end
  end

  // A marker is late when its number is the one released last. The comparison is made one cycle
  // ahead, on the head's and the release number's next values, so that the head register feeds the
  // pop decision, and with it the head's clock gate, through a registered flag only (partition run
  // 18: head register through the 16-bit compare into the gate's enable missed setup by 0.908 ns).
  // The store word and the held head are compared side by side and the head load only selects, so
  // that the pop decision does not run through a compare (review finding D1).
  logic            head_load;
  logic            store_is_last;
  logic            head_is_last;
  logic            store_is_released;
  logic            head_is_released;
  logic            late_q;

  assign head_load = head_free & store_filled;
  assign store_is_last = store_word[TS_W-1:0] == last_number_q;
  assign head_is_last = head_number == last_number_q;
  assign store_is_released = store_word[TS_W-1:0] == ts_release_number;
  assign head_is_released = head_number == ts_release_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_q <= 1'b0;
    end else if (ts_release) begin
      late_q <= head_load ? store_is_released : head_is_released;
    end else begin
      late_q <= released_q & (head_load ? store_is_last : head_is_last);
    end
  end

  assign late = late_q;

  // A release takes the cycle, so its boundary token always precedes the words behind the marker.
  // Nothing moves while the insert queue holds the output register, so tokens and count pulses
  // leave in lane order.
  assign advance = ~out_valid_q | out_ready;

  // A release waits while its armed or reported marker is still behind other words, which belong
  // to the old fill and go on in the current state.
  assign release_taken = release_q & ~reported_q & ~(armed_q & ~(head_valid_q & head_mark));

  always_comb begin
    state_next = state_q;
    pop = 1'b0;
    emit_boundary = 1'b0;
    emit_hit = 1'b0;
    head_arrival = 1'b0;
    count_range = 1'b0;
    count_no_timeslice = 1'b0;
    count_late = 1'b0;

    if (advance & release_taken) begin
      emit_boundary = 1'b1;
      if (armed_q | (state_q == WAIT)) begin
        state_next = PASS;
        pop = head_valid_q;
      end else begin
        state_next = DROP;
      end
    end else if (advance & head_valid_q) begin
      if (!enable) begin
        pop = 1'b1;
        count_no_timeslice = 1'b1;
      end else if (head_mark) begin
        if ((state_q != WAIT) & ~armed_q) begin
          if (late) begin
            pop = 1'b1;
            count_late = 1'b1;
            state_next = PASS;
          end else begin
            head_arrival = 1'b1;
            state_next = WAIT;
          end
        end
      end else if (state_q == PASS) begin
        pop = 1'b1;
        emit_hit = head_in_range;
        count_range = ~head_in_range;
      end else if (state_q == DROP) begin
        pop = 1'b1;
        count_no_timeslice = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DROP;
      released_q <= 1'b0;
      last_number_q <= '0;
    end else begin
      state_q <= state_next;
      if (ts_release) begin
        released_q <= 1'b1;
        last_number_q <= ts_release_number;
      end
    end
  end

  // OUTPUT REGISTERS
  logic [HIT_W-1:0]   out_data_q;                   // hit, or the boundary's epoch in the low bits
  logic               out_clk;
  logic               arrived_q;
  logic               unnumbered_q;
  logic               drop_range_q;
  logic               drop_no_timeslice_q;
  logic               late_marker_q;
  logic               check_mismatch;               // number check below

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_boundary_q <= 1'b0;
      arrived_q <= 1'b0;
      unnumbered_q <= 1'b0;
      drop_range_q <= 1'b0;
      drop_no_timeslice_q <= 1'b0;
      late_marker_q <= 1'b0;
    end else begin
      if (advance) begin
        out_valid_q <= emit_boundary | emit_hit;
        out_boundary_q <= emit_boundary;
      end
      arrived_q <= entry_arrival | head_arrival | elastic_arrival;
      unnumbered_q <= elastic_arrival | check_mismatch;
      drop_range_q <= count_range;
      drop_no_timeslice_q <= count_no_timeslice;
      late_marker_q <= count_late;
    end
  end

  // The number of an arriving marker, registered with its arrival flag so that the output leaves a
  // register (partition run 18: from the head register the port missed its budget by 0.583 ns). The
  // register loads whenever the buffer holds no marker and one enters or waits in the elastic
  // buffer, and at an arrival at the head, so that neither the release input nor the entering
  // number's compare reaches its clock gate or its select (partition run 36: from ts_release through
  // the arrival into the gate, setup missed by 0.343 ns). An arrival at entry or from the elastic
  // buffer needs an empty buffer and one at the head a marker in it, so the number is right in every
  // cycle of the arrival pulse; between pulses it holds the last value loaded.
  logic            arrived_number_clk;
  logic [TS_W-1:0] arrived_number_q;
  logic            buffer_unmarked;

  assign buffer_unmarked = markers_q == '0;

  hdb_clock_gate u_arrived_number_gate (
    .clk       (clk),
    .enable    ((buffer_unmarked & (entry_mark | rd_marker_held)) | head_arrival),
    .test_mode (test_mode),
    .gated_clk (arrived_number_clk)
  );

  always_ff @(posedge arrived_number_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_number_q <= '0;
    end else begin
      if (buffer_unmarked & entry_mark) begin
        arrived_number_q <= rd_word[TS_W-1:0];
      end else if (buffer_unmarked) begin
        arrived_number_q <= last_number_q;
      end else begin
        arrived_number_q <= head_number;
      end
    end
  end

  // NUMBER CHECK
  // A marker reported without its number is checked against the release that it takes, once the arrival number
  // register holds the marker's number and last_number_q that release. A mismatch leaves as an unnumbered
  // pulse without an arrival, which only counts. No arrival can pulse in that cycle, because the armed marker
  // is still in the buffer.
  logic            check_waiting_q;                 // the marker entered before its release
  logic            check_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_waiting_q <= 1'b0;
      check_ready_q <= 1'b0;
    end else begin
      if (entry_claim & ~release_q & ~ts_release) begin
        check_waiting_q <= 1'b1;
      end else if (ts_release) begin
        check_waiting_q <= 1'b0;
      end
      check_ready_q <= (entry_claim & (release_q | ts_release)) | (check_waiting_q & ts_release);
    end
  end

  assign check_mismatch = check_ready_q & (arrived_number_q != last_number_q);

  hdb_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (emit_boundary | emit_hit),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= emit_boundary ? HIT_W'(boundary_epoch) : head_q[HIT_W-1:0];
  end

  assign out_valid = out_valid_q;
  assign out_boundary = out_boundary_q;
  assign out_epoch = out_data_q[EPOCH_W-1:0];
  assign out_hit = out_data_q;
  assign ts_arrived = arrived_q;
  assign ts_arrived_unnumbered = unnumbered_q;
  assign ts_arrived_number = arrived_number_q;
  assign drop_range = drop_range_q;
  assign drop_no_timeslice = drop_no_timeslice_q;
  assign late_marker = late_marker_q;

  // INSERT PRIORITY
  // Eight words or more, or a marker that holds back the words behind it until its release. The
  // insert unit then takes every contested bank cycle, so that the lane's backlog drains.
  assign backlog = count_q[3] | release_q | armed_q;

endmodule
