// Status counters and occupancy extremes of a partition, read through its register port.
module hdb_partition_status
  import hdb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // REGISTER PORT
  input  logic [4:0]         reg_addr,
  output logic [31:0]        reg_rdata,         // one cycle after reg_addr
  input  logic               reg_clear,

  // EVENTS
  input  logic [2:0]         inserted_count,
  input  logic               drop_range,
  input  logic               drop_full,
  input  logic               drop_no_timeslice,
  input  logic [2:0]         drop_pool_count,
  input  logic               queue_full,
  input  logic               late_marker,
  input  logic [ENGINES-1:0] lookup_taken,
  input  logic [ENGINES-1:0] lookup_retired,

  // OCCUPANCY
  input  logic               lane_flush,
  input  logic               word_read,         // a word left the elastic buffer
  input  logic [4:0]         elastic_level,
  input  logic [3:0]         queue_level
);

  localparam int COUNTERS = 9;

  // Counter order in the register map
  localparam int WORDS_INSERTED = 0;
  localparam int DROP_RANGE = 1;
  localparam int DROP_FULL = 2;
  localparam int DROP_NO_TIMESLICE = 3;
  localparam int DROP_POOL = 4;
  localparam int QUEUE_FULL = 5;
  localparam int LATE_MARKERS = 6;
  localparam int LOOKUPS = 7;
  localparam int LOOKUPS_RETIRED = 8;

  // EVENT REGISTERS
  logic [2:0] increment_q [COUNTERS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COUNTERS; k++) begin
        increment_q[k] <= '0;
      end
    end else begin
      increment_q[WORDS_INSERTED] <= inserted_count;
      increment_q[DROP_RANGE] <= 3'(drop_range);
      increment_q[DROP_FULL] <= 3'(drop_full);
      increment_q[DROP_NO_TIMESLICE] <= 3'(drop_no_timeslice);
      increment_q[DROP_POOL] <= drop_pool_count;
      increment_q[QUEUE_FULL] <= 3'(queue_full);
      increment_q[LATE_MARKERS] <= 3'(late_marker);
      increment_q[LOOKUPS] <= 3'($countones(lookup_taken));
      increment_q[LOOKUPS_RETIRED] <= 3'($countones(lookup_retired));
    end
  end

  // COUNTERS
  logic [31:0] count [COUNTERS];

  for (genvar k = 0; k < COUNTERS; k++) begin : gen_counter
    logic        counter_clk;
    logic [31:0] count_q;
    logic [32:0] sum;

    hdb_clock_gate u_gate (
      .clk       (clk),
      .enable    (reg_clear | (increment_q[k] != '0)),
      .test_mode (test_mode),
      .gated_clk (counter_clk)
    );

    assign sum = {1'b0, count_q} + 33'(increment_q[k]);

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (reg_clear) begin
        count_q <= '0;
      end else if (sum[32]) begin
        count_q <= '1;
      end else begin
        count_q <= sum[31:0];
      end
    end

    assign count[k] = count_q;
  end

  // EXTREMES
  // The elastic buffer is watched only while the lane delivers: from its first word read after
  // a clear or a lane reset, until the next lane reset.
  logic       flowing_q;
  logic       sample_q;
  logic [4:0] elastic_level_q;
  logic [3:0] queue_level_q;
  logic [4:0] elastic_min_q;
  logic [4:0] elastic_max_q;
  logic [3:0] queue_max_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flowing_q <= 1'b0;
      sample_q <= 1'b0;
      elastic_level_q <= '0;
      queue_level_q <= '0;
    end else begin
      if (lane_flush | reg_clear) begin
        flowing_q <= 1'b0;
      end else if (word_read) begin
        flowing_q <= 1'b1;
      end
      sample_q <= flowing_q & ~lane_flush & ~reg_clear;
      elastic_level_q <= elastic_level;
      queue_level_q <= queue_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elastic_min_q <= 5'd16;
      elastic_max_q <= '0;
      queue_max_q <= '0;
    end else if (reg_clear) begin
      elastic_min_q <= 5'd16;
      elastic_max_q <= '0;
      queue_max_q <= '0;
    end else begin
      if (sample_q & (elastic_level_q < elastic_min_q)) begin
        elastic_min_q <= elastic_level_q;
      end
      if (sample_q & (elastic_level_q > elastic_max_q)) begin
        elastic_max_q <= elastic_level_q;
      end
      if (queue_level_q > queue_max_q) begin
        queue_max_q <= queue_level_q;
      end
    end
  end

  // READ PORT
  logic [31:0] read_value;
  logic [31:0] reg_rdata_q;

  always_comb begin
    case (reg_addr)
      5'd0:    read_value = count[WORDS_INSERTED];
      5'd1:    read_value = count[DROP_RANGE];
      5'd2:    read_value = count[DROP_FULL];
      5'd3:    read_value = count[DROP_NO_TIMESLICE];
      5'd4:    read_value = count[DROP_POOL];
      5'd5:    read_value = count[QUEUE_FULL];
      5'd6:    read_value = count[LATE_MARKERS];
      5'd7:    read_value = 32'(elastic_min_q);
      5'd8:    read_value = 32'(elastic_max_q);
      5'd9:    read_value = 32'(queue_max_q);
      5'd10:   read_value = count[LOOKUPS];
      5'd11:   read_value = count[LOOKUPS_RETIRED];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata_q <= '0;
    end else begin
      reg_rdata_q <= read_value;
    end
  end

  assign reg_rdata = reg_rdata_q;

endmodule
