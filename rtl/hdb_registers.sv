// Register file on core_clk behind the APB bridge.
module hdb_registers
  import hdb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // REGISTER PORT
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [11:0]                   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   reg_wdata,          // only CONTROL.clear is writable
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_error,

  // PARTITION REGISTER PORTS
  output logic [4:0]                    partition_address,
  input  logic [PARTITIONS*32-1:0]      partition_rdata,
  output logic                          clear,

  // SOURCES
  input  logic                          open_valid,
  input  logic [EPOCH_W-1:0]            open_epoch,
  input  logic [TS_W-1:0]               open_number,
  input  logic [31:0]                   releases,
  input  logic [31:0]                   timeout_releases,
  input  logic [31:0]                   mismatches,
  input  logic [31:0]                   seeds_accepted,
  input  logic [31:0]                   seeds_late,
  input  logic [31:0]                   roads,
  input  logic [31:0]                   roads_incomplete,
  input  logic [ENGINES*32-1:0]         engine_steps,
  input  logic [ENGINES*8-1:0]          engine_max_latency,
  input  logic [ENGINES*32-1:0]         engine_roads
);

  localparam logic [31:0] IDENTITY = {24'h484442, 8'(ENGINES)};

  // REQUEST
  // Cycle 1 decodes and drives the partitions' address, cycle 2 has the partition data, cycle 3 answers.
  // The address register holds until the next request, so the local registers are read in cycle 2 too.
  logic                 request_q;
  logic                 write_q;
  logic [11:0]          address_q;
  logic                 clear_bit_q;              // the only writable bit
  logic                 request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  hdb_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (reg_req),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      address_q <= '0;
      clear_bit_q <= 1'b0;
    end else begin
      write_q <= reg_write;
      address_q <= reg_addr;
      clear_bit_q <= reg_wdata[0];
    end
  end

  assign partition_address = address_q[6:2];

  // DECODE
  logic                 aligned;
  logic                 in_partitions;
  logic                 in_engines;
  logic [2:0]           engine;
  logic [31:0]          local_rdata;
  logic                 local_hit;

  assign aligned = address_q[1:0] == 2'b00;
  assign in_partitions = aligned & (address_q[11:10] == 2'b00) & (address_q[9] ^ address_q[8]);
  assign engine = address_q[8:6];
  assign in_engines = aligned & (address_q[11:9] == 3'b010) & (int'(engine) < ENGINES);

  always_comb begin
    local_hit = aligned;
    local_rdata = '0;
    if (in_engines) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (engine == 3'(e)) begin
          case (address_q[5:0])
            6'h00:   local_rdata = engine_steps[e*32 +: 32];
            6'h04:   local_rdata = {24'd0, engine_max_latency[e*8 +: 8]};
            6'h08:   local_rdata = engine_roads[e*32 +: 32];
            default: local_hit = 1'b0;
          endcase
        end
      end
    end else begin
      case (address_q)
        12'h000: local_rdata = IDENTITY;
        12'h004: local_rdata = '0;
        12'h008: local_rdata = {open_number, 8'd0, open_epoch, 3'd0, open_valid};
        12'h00C: local_rdata = releases;
        12'h010: local_rdata = timeout_releases;
        12'h014: local_rdata = mismatches;
        12'h018: local_rdata = seeds_accepted;
        12'h01C: local_rdata = seeds_late;
        12'h020: local_rdata = roads;
        12'h024: local_rdata = roads_incomplete;
        default: local_hit = 1'b0;
      endcase
    end
  end

  // ANSWER
  logic                 answer_q;
  logic                 answer_partition_q;
  logic [1:0]           answer_index_q;
  logic                 answer_error_q;
  logic                 answer_zero_q;            // a write or an unmapped address reads 0
  logic                 clear_q;
  logic                 ack_q;
  logic                 error_q;
  logic [31:0]          rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_q <= 1'b0;
      answer_partition_q <= 1'b0;
      answer_index_q <= '0;
      answer_error_q <= 1'b0;
      answer_zero_q <= 1'b0;
      clear_q <= 1'b0;
      ack_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      answer_q <= request_q;
      clear_q <= request_q & write_q & (address_q == 12'h004) & clear_bit_q;
      if (request_q) begin
        answer_partition_q <= in_partitions & ~write_q;
        answer_index_q <= address_q[8:7] - 2'd2;
        answer_error_q <= ~(in_partitions | local_hit);
        answer_zero_q <= write_q | ~local_hit;
      end
      ack_q <= answer_q;
      if (answer_q) begin
        error_q <= answer_error_q;
        if (answer_partition_q) begin
          rdata_q <= partition_rdata[answer_index_q*32 +: 32];
        end else if (answer_zero_q) begin
          rdata_q <= '0;
        end else begin
          rdata_q <= local_rdata;
        end
      end
    end
  end

  assign clear = clear_q;
  assign reg_ack = ack_q;
  assign reg_error = error_q;
  assign reg_rdata = rdata_q;

endmodule
