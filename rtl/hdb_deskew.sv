// Deskew buffer that holds a lane's words at each marker until the timeslice is released.
module hdb_deskew
  import hdb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          partition_index,
  input  logic                enable,              // clearing sweep done

  // ELASTIC BUFFER
  // Time over threshold, rd_word[31:26], is not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32:0]         rd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                rd_empty,
  output logic                rd_en,

  // TIMESLICE CONTROL
  output logic                ts_arrived,
  output logic [TS_W-1:0]     ts_arrived_number,
  input  logic                ts_release,
  input  logic [TS_W-1:0]     ts_release_number,
  input  logic [EPOCH_W-1:0]  ts_release_epoch,

  // TOKENS TO INSERT
  output logic                out_valid,
  output logic                out_boundary,        // 1: boundary of a release, 0: hit
  output logic [EPOCH_W-1:0]  out_epoch,           // boundary only
  output logic [HIT_W-1:0]    out_hit,             // hit only

  // COUNT PULSES
  output logic                drop_range,
  output logic                drop_no_timeslice,
  output logic                late_marker
);

  localparam int DEPTH = 32;

  typedef enum logic [1:0] {
    DROP = 2'd0,
    PASS = 2'd1,
    WAIT = 2'd2
  } state_t;

  // RELEASE INPUT REGISTERS
  logic               release_q;
  logic [TS_W-1:0]    release_number_q;
  logic [EPOCH_W-1:0] release_epoch_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= ts_release;
    end
  end

  always_ff @(posedge clk) begin
    release_number_q <= ts_release_number;
    release_epoch_q <= ts_release_epoch;
  end

  // HOLD BUFFER
  // The buffer is a head register in front of a 31-entry store, 32 words in all. The marker
  // logic reads only the head register, so its pop decision does not wait for the store's
  // read multiplexer, and the store is read through a one-hot select to keep that multiplexer
  // shallow. Entries keep the marker flag and the low 26 bits, which hold both a hit and a
  // marker number.
  localparam int STORE_DEPTH = DEPTH - 1;

  logic [HIT_W:0] entry_q [STORE_DEPTH];
  logic [4:0]     write_index_q;
  logic [STORE_DEPTH-1:0] read_select_q;
  logic [HIT_W:0] store_word;
  logic [5:0]     count_q;                          // head and store together
  logic           pulled_q;                         // rd_word holds a word this cycle
  logic           store_filled;
  logic           head_free;
  logic           pop;
  logic [HIT_W:0] head_q;
  logic           head_valid_q;

  // One word is in flight between rd_en and rd_word, so room is counted with it.
  assign rd_en = ~rd_empty & (count_q + {5'd0, pulled_q} < 6'(DEPTH));

  assign store_filled = count_q != {5'd0, head_valid_q};
  assign head_free = ~head_valid_q | pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulled_q <= 1'b0;
      write_index_q <= '0;
      read_select_q <= STORE_DEPTH'(1);
      count_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      pulled_q <= rd_en;
      if (pulled_q) begin
        write_index_q <= write_index_q == 5'(STORE_DEPTH - 1) ? '0 : write_index_q + 5'd1;
      end
      if (head_free) begin
        head_valid_q <= store_filled;
      end
      if (head_free & store_filled) begin
        read_select_q <= {read_select_q[STORE_DEPTH-2:0], read_select_q[STORE_DEPTH-1]};
      end
      count_q <= count_q + {5'd0, pulled_q} - {5'd0, pop};
    end
  end

  always_comb begin
    store_word = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_word = store_word | (entry_q[i] & {(HIT_W + 1){read_select_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (pulled_q) begin
      entry_q[write_index_q] <= {rd_word[32], rd_word[HIT_W-1:0]};
    end
    if (head_free & store_filled) begin
      head_q <= store_word;
    end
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
  logic            arrival;
  logic            count_range;
  logic            count_no_timeslice;
  logic            count_late;

  assign late = released_q & (head_number == last_number_q);

  // A release takes the cycle, so its boundary token always precedes the words behind the marker.
  always_comb begin
    state_next = state_q;
    pop = 1'b0;
    emit_boundary = 1'b0;
    emit_hit = 1'b0;
    arrival = 1'b0;
    count_range = 1'b0;
    count_no_timeslice = 1'b0;
    count_late = 1'b0;

    if (release_q) begin
      emit_boundary = 1'b1;
      case (state_q)
        WAIT: begin
          state_next = PASS;
          pop = head_valid_q;
        end
        PASS: begin
          state_next = DROP;
        end
        default: begin
          state_next = DROP;
        end
      endcase
    end else if (head_valid_q) begin
      if (!enable) begin
        pop = 1'b1;
        count_no_timeslice = 1'b1;
      end else if (head_mark) begin
        if (state_q != WAIT) begin
          if (late) begin
            pop = 1'b1;
            count_late = 1'b1;
            state_next = PASS;
          end else begin
            arrival = 1'b1;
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
      if (release_q) begin
        released_q <= 1'b1;
        last_number_q <= release_number_q;
      end
    end
  end

  // OUTPUT REGISTERS
  logic               out_valid_q;
  logic               out_boundary_q;
  logic [EPOCH_W-1:0] out_epoch_q;
  logic [HIT_W-1:0]   out_hit_q;
  logic               arrived_q;
  logic [TS_W-1:0]    arrived_number_q;
  logic               drop_range_q;
  logic               drop_no_timeslice_q;
  logic               late_marker_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_boundary_q <= 1'b0;
      out_epoch_q <= '0;
      out_hit_q <= '0;
      arrived_q <= 1'b0;
      arrived_number_q <= '0;
      drop_range_q <= 1'b0;
      drop_no_timeslice_q <= 1'b0;
      late_marker_q <= 1'b0;
    end else begin
      out_valid_q <= emit_boundary | emit_hit;
      out_boundary_q <= emit_boundary;
      if (emit_boundary) begin
        out_epoch_q <= release_epoch_q;
      end
      if (emit_hit) begin
        out_hit_q <= head_q[HIT_W-1:0];
      end
      arrived_q <= arrival;
      if (arrival) begin
        arrived_number_q <= head_number;
      end
      drop_range_q <= count_range;
      drop_no_timeslice_q <= count_no_timeslice;
      late_marker_q <= count_late;
    end
  end

  assign out_valid = out_valid_q;
  assign out_boundary = out_boundary_q;
  assign out_epoch = out_epoch_q;
  assign out_hit = out_hit_q;
  assign ts_arrived = arrived_q;
  assign ts_arrived_number = arrived_number_q;
  assign drop_range = drop_range_q;
  assign drop_no_timeslice = drop_no_timeslice_q;
  assign late_marker = late_marker_q;

endmodule
