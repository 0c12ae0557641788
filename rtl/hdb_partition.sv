// Partition of the hit database: one lane, its hash table and the engines' lookup ports.
module hdb_partition
  import hdb_pkg::*;
(
  // LANE
  input  logic                     rx_clk,
  input  logic                     rst_rx_n,
  input  logic [LANE_W-1:0]        lane_data,
  input  logic                     lane_valid,
  input  logic                     lane_mark,

  // CORE
  input  logic                     core_clk,
  input  logic                     rst_core_n,
  input  logic [1:0]               partition_index,

  // LOOKUP LINKS, engine 0 in the low bits
  input  logic [ENGINES-1:0]       lkp_req_valid,
  input  logic [ENGINES*REQ_W-1:0] lkp_req_data,
  output logic [ENGINES-1:0]       lkp_req_credit,
  output logic [ENGINES-1:0]       lkp_res_valid,
  output logic [ENGINES*RES_W-1:0] lkp_res_data,

  // TIMESLICES
  output logic                     ts_arrived,
  output logic                     ts_arrived_unnumbered,
  output logic [TS_W-1:0]          ts_arrived_number,
  input  logic                     ts_release,
  input  logic [TS_W-1:0]          ts_release_number,
  input  logic [EPOCH_W-1:0]       ts_release_epoch,
  output logic                     ts_filled,

  // STATUS REGISTERS
  input  logic [4:0]               reg_addr,
  output logic [31:0]              reg_rdata,
  input  logic                     reg_clear,

  // SCAN
  // Chains are stitched after synthesis, so scan_en and scan_in have no reader here.
  input  logic                     test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]               scan_out
);

  assign scan_out = '0;

  // PARTITION INDEX
  // The strap is registered at its pin, so that its only path from the port is one short wire to a
  // register; the logic reads the register (partition run 18: from the pin to the insert unit's
  // registers the strap missed its 4 ns bound in shift by 0.101 ns). The clock runs during reset, so
  // the register holds the strap before the reset is released, and it needs no reset of its own.
  logic [1:0] partition_index_q;

  always_ff @(posedge core_clk) begin
    partition_index_q <= partition_index;
  end

  // CLOCKS AND RESETS
  // A core reset also resets the lane's write side, so that both pointers of the elastic buffer
  // restart together. The read side sees the lane reset as a synchronous flush.
  logic core_rst_n;
  logic rx_clock;
  logic rx_reset_in_n;
  // The rx reset is also sampled as data by the core synchronizer below.
  /* verilator lint_off SYNCASYNCNET */
  logic rx_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic lane_ready;
  logic lane_flush;

  hdb_reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  hdb_clock_mux u_rx_clock_mux (
    .clk_func (rx_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (rx_clock)
  );

  assign rx_reset_in_n = rst_rx_n & rst_core_n;

  hdb_reset_synchronizer u_rx_reset (
    .clk       (rx_clock),
    .rst_n_in  (rx_reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n)
  );

  hdb_synchronizer #(
    .WIDTH (1)
  ) u_lane_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_rst_n),
    .q     (lane_ready)
  );

  assign lane_flush = ~lane_ready;

  // LANE SIDE
  logic        write_enable;
  logic [26:0] write_word;
  logic        write_full;
  logic [7:0]  drop_full_gray;
  logic        read_enable;
  logic [26:0] read_word;
  logic        read_empty;
  logic [4:0]  elastic_level;
  logic        marker_held;
  logic        drop_full;

  hdb_lane_rx u_lane_rx (
    .rx_clk         (rx_clock),
    .rx_rst_n       (rx_rst_n),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .lane_mark      (lane_mark),
    .wr_full        (write_full),
    .wr_en          (write_enable),
    .wr_word        (write_word),
    .drop_full_gray (drop_full_gray)
  );

  hdb_elastic_buffer u_elastic_buffer (
    .rx_clk         (rx_clock),
    .rx_rst_n       (rx_rst_n),
    .wr_en          (write_enable),
    .wr_word        (write_word),
    .wr_full        (write_full),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_flush     (lane_flush),
    .rd_en          (read_enable),
    .rd_word        (read_word),
    .rd_empty       (read_empty),
    .level          (elastic_level),
    .marker_held    (marker_held),
    .drop_full_gray (drop_full_gray),
    .drop_full      (drop_full),
    .test_mode      (test_mode)
  );

  // DESKEW
  logic               sweep_done;
  logic               token_valid;
  logic               token_ready;
  logic               token_boundary;
  logic [EPOCH_W-1:0] token_epoch;
  logic [HIT_W-1:0]   token_hit;
  logic               drop_range;
  logic               drop_no_timeslice;
  logic               late_marker;
  logic               lane_backlog;

  hdb_deskew u_deskew (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .partition_index       (partition_index_q),
    .enable                (sweep_done),
    .test_mode             (test_mode),
    .rd_word               (read_word),
    .rd_empty              (read_empty),
    .rd_en                 (read_enable),
    .rd_marker_held        (marker_held),
    .ts_arrived            (ts_arrived),
    .ts_arrived_unnumbered (ts_arrived_unnumbered),
    .ts_arrived_number     (ts_arrived_number),
    .ts_release            (ts_release),
    .ts_release_number     (ts_release_number),
    .ts_release_epoch      (ts_release_epoch),
    .out_valid             (token_valid),
    .out_ready             (token_ready),
    .out_boundary          (token_boundary),
    .out_epoch             (token_epoch),
    .out_hit               (token_hit),
    .drop_range            (drop_range),
    .drop_no_timeslice     (drop_no_timeslice),
    .late_marker           (late_marker),
    .backlog               (lane_backlog)
  );

  // INSERT
  logic [ENGINES-1:0]         port_closed_busy;
  logic [BANKS-1:0]           insert_req;
  logic [BANKS-1:0]           insert_write;
  logic [BANKS*BUCKET_AW-1:0] insert_addr;
  logic [BANKS*BUCKET_W-1:0]  insert_wdata;
  logic [BANKS-1:0]           insert_grant;
  logic [BANKS*BUCKET_W-1:0]  bank_rdata;
  logic                       pool_insert_req;
  logic [POOL_AW-1:0]         pool_insert_addr;
  logic [POOL_W-1:0]          pool_insert_wdata;
  logic                       pool_insert_grant;
  logic [3:0]                 queue_level;
  logic                       queue_full;
  logic                       insert_urgent;
  logic [2:0]                 inserted_count;
  logic [2:0]                 drop_pool_count;

  hdb_insert u_insert (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .partition_index (partition_index_q),
    .in_valid        (token_valid),
    .in_ready        (token_ready),
    .in_boundary     (token_boundary),
    .in_epoch        (token_epoch),
    .in_hit          (token_hit),
    .closed_busy     (|port_closed_busy),
    .ts_filled       (ts_filled),
    .sweep_done      (sweep_done),
    .lane_backlog    (lane_backlog),
    .urgent          (insert_urgent),
    .bank_req        (insert_req),
    .bank_write      (insert_write),
    .bank_addr       (insert_addr),
    .bank_wdata      (insert_wdata),
    .bank_grant      (insert_grant),
    .bank_rdata      (bank_rdata),
    .pool_req        (pool_insert_req),
    .pool_addr       (pool_insert_addr),
    .pool_wdata      (pool_insert_wdata),
    .pool_grant      (pool_insert_grant),
    .queue_level     (queue_level),
    .queue_full      (queue_full),
    .inserted_count  (inserted_count),
    .drop_pool_count (drop_pool_count)
  );

  // LOOKUP REQUESTS PER BANK
  logic [ENGINES-1:0]           port_bank_req;
  logic [1:0]                   port_bank_sel [ENGINES];
  logic [ENGINES*BUCKET_AW-1:0] port_bank_addr;
  logic [ENGINES-1:0]           port_bank_grant;
  logic [ENGINES-1:0]           port_pool_req;
  logic [ENGINES*POOL_AW-1:0]   port_pool_addr;
  logic [ENGINES-1:0]           port_pool_grant;
  logic [ENGINES-1:0]           lookup_req [BANKS];
  logic [ENGINES-1:0]           lookup_grant [BANKS];
  logic [POOL_W-1:0]            pool_rdata;

  for (genvar e = 0; e < ENGINES; e++) begin : gen_bank_select
    for (genvar b = 0; b < BANKS; b++) begin : gen_bank
      assign lookup_req[b][e] = port_bank_req[e] & (port_bank_sel[e] == 2'(b));
    end
    assign port_bank_grant[e] = lookup_grant[port_bank_sel[e]][e];
  end

  // BUCKET BANKS
  // The SRAM instances keep these plain names, because the floorplan finds the macros by them.
  logic [BANKS-1:0]           sram_enable;
  logic [BANKS-1:0]           sram_write;
  logic [BUCKET_AW-1:0]       sram_addr [BANKS];
  logic [BUCKET_W-1:0]        sram_wdata [BANKS];

  hdb_bank_arbiter #(
    .DATA_W     (BUCKET_W),
    .REQUESTERS (ENGINES)
  ) u_bank_arbiter0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ins_urgent  (insert_urgent),
    .ins_req     (insert_req[0]),
    .ins_write   (insert_write[0]),
    .ins_addr    (insert_addr[0*BUCKET_AW +: BUCKET_AW]),
    .ins_wdata   (insert_wdata[0*BUCKET_W +: BUCKET_W]),
    .ins_grant   (insert_grant[0]),
    .lkp_req     (lookup_req[0]),
    .lkp_addr    (port_bank_addr),
    .lkp_grant   (lookup_grant[0]),
    .sram_enable (sram_enable[0]),
    .sram_write  (sram_write[0]),
    .sram_addr   (sram_addr[0]),
    .sram_wdata  (sram_wdata[0])
  );

  hdb_sram_256x64 u_bank0 (
    .clk     (core_clk),
    .enable  (sram_enable[0]),
    .write   (sram_write[0]),
    .addr    (sram_addr[0]),
    .wdata   (sram_wdata[0]),
    .rdata_q (bank_rdata[0*BUCKET_W +: BUCKET_W])
  );

  hdb_bank_arbiter #(
    .DATA_W     (BUCKET_W),
    .REQUESTERS (ENGINES)
  ) u_bank_arbiter1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ins_urgent  (insert_urgent),
    .ins_req     (insert_req[1]),
    .ins_write   (insert_write[1]),
    .ins_addr    (insert_addr[1*BUCKET_AW +: BUCKET_AW]),
    .ins_wdata   (insert_wdata[1*BUCKET_W +: BUCKET_W]),
    .ins_grant   (insert_grant[1]),
    .lkp_req     (lookup_req[1]),
    .lkp_addr    (port_bank_addr),
    .lkp_grant   (lookup_grant[1]),
    .sram_enable (sram_enable[1]),
    .sram_write  (sram_write[1]),
    .sram_addr   (sram_addr[1]),
    .sram_wdata  (sram_wdata[1])
  );

  hdb_sram_256x64 u_bank1 (
    .clk     (core_clk),
    .enable  (sram_enable[1]),
    .write   (sram_write[1]),
    .addr    (sram_addr[1]),
    .wdata   (sram_wdata[1]),
    .rdata_q (bank_rdata[1*BUCKET_W +: BUCKET_W])
  );

  hdb_bank_arbiter #(
    .DATA_W     (BUCKET_W),
    .REQUESTERS (ENGINES)
  ) u_bank_arbiter2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ins_urgent  (insert_urgent),
    .ins_req     (insert_req[2]),
    .ins_write   (insert_write[2]),
    .ins_addr    (insert_addr[2*BUCKET_AW +: BUCKET_AW]),
    .ins_wdata   (insert_wdata[2*BUCKET_W +: BUCKET_W]),
    .ins_grant   (insert_grant[2]),
    .lkp_req     (lookup_req[2]),
    .lkp_addr    (port_bank_addr),
    .lkp_grant   (lookup_grant[2]),
    .sram_enable (sram_enable[2]),
    .sram_write  (sram_write[2]),
    .sram_addr   (sram_addr[2]),
    .sram_wdata  (sram_wdata[2])
  );

  hdb_sram_256x64 u_bank2 (
    .clk     (core_clk),
    .enable  (sram_enable[2]),
    .write   (sram_write[2]),
    .addr    (sram_addr[2]),
    .wdata   (sram_wdata[2]),
    .rdata_q (bank_rdata[2*BUCKET_W +: BUCKET_W])
  );

  hdb_bank_arbiter #(
    .DATA_W     (BUCKET_W),
    .REQUESTERS (ENGINES)
  ) u_bank_arbiter3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ins_urgent  (insert_urgent),
    .ins_req     (insert_req[3]),
    .ins_write   (insert_write[3]),
    .ins_addr    (insert_addr[3*BUCKET_AW +: BUCKET_AW]),
    .ins_wdata   (insert_wdata[3*BUCKET_W +: BUCKET_W]),
    .ins_grant   (insert_grant[3]),
    .lkp_req     (lookup_req[3]),
    .lkp_addr    (port_bank_addr),
    .lkp_grant   (lookup_grant[3]),
    .sram_enable (sram_enable[3]),
    .sram_write  (sram_write[3]),
    .sram_addr   (sram_addr[3]),
    .sram_wdata  (sram_wdata[3])
  );

  hdb_sram_256x64 u_bank3 (
    .clk     (core_clk),
    .enable  (sram_enable[3]),
    .write   (sram_write[3]),
    .addr    (sram_addr[3]),
    .wdata   (sram_wdata[3]),
    .rdata_q (bank_rdata[3*BUCKET_W +: BUCKET_W])
  );

  // OVERFLOW POOL
  // The insert side only writes the pool.
  logic               pool_enable;
  logic               pool_write;
  logic [POOL_AW-1:0] pool_sram_addr;
  logic [POOL_W-1:0]  pool_sram_wdata;

  hdb_bank_arbiter #(
    .DATA_W     (POOL_W),
    .REQUESTERS (ENGINES)
  ) u_pool_arbiter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ins_urgent  (insert_urgent),
    .ins_req     (pool_insert_req),
    .ins_write   (1'b1),
    .ins_addr    (pool_insert_addr),
    .ins_wdata   (pool_insert_wdata),
    .ins_grant   (pool_insert_grant),
    .lkp_req     (port_pool_req),
    .lkp_addr    (port_pool_addr),
    .lkp_grant   (port_pool_grant),
    .sram_enable (pool_enable),
    .sram_write  (pool_write),
    .sram_addr   (pool_sram_addr),
    .sram_wdata  (pool_sram_wdata)
  );

  hdb_sram_256x48 u_pool (
    .clk     (core_clk),
    .enable  (pool_enable),
    .write   (pool_write),
    .addr    (pool_sram_addr),
    .wdata   (pool_sram_wdata),
    .rdata_q (pool_rdata)
  );

  // OPEN EPOCH
  // The open timeslice is the one released before the last release. Reset acts as the release
  // of epoch 0.
  logic [EPOCH_W-1:0] open_epoch_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_epoch_q <= '1;
    end else if (ts_release) begin
      open_epoch_q <= ts_release_epoch - 4'd1;
    end
  end

  // LOOKUP PORTS
  logic [ENGINES-1:0] lookup_taken;
  logic [ENGINES-1:0] lookup_retired;

  for (genvar e = 0; e < ENGINES; e++) begin : gen_port
    hdb_lookup_port u_port (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .partition_index (partition_index_q),
      .credits_enable  (sweep_done),
      .open_epoch      (open_epoch_q),
      .req_valid       (lkp_req_valid[e]),
      .req_data        (lkp_req_data[e*REQ_W +: REQ_W]),
      .req_credit      (lkp_req_credit[e]),
      .res_valid       (lkp_res_valid[e]),
      .res_data        (lkp_res_data[e*RES_W +: RES_W]),
      .bank_req        (port_bank_req[e]),
      .bank_sel        (port_bank_sel[e]),
      .bank_addr       (port_bank_addr[e*BUCKET_AW +: BUCKET_AW]),
      .bank_grant      (port_bank_grant[e]),
      .bank_rdata      (bank_rdata),
      .pool_req        (port_pool_req[e]),
      .pool_addr       (port_pool_addr[e*POOL_AW +: POOL_AW]),
      .pool_grant      (port_pool_grant[e]),
      .pool_rdata      (pool_rdata),
      .closed_busy     (port_closed_busy[e]),
      .lookup_taken    (lookup_taken[e]),
      .lookup_retired  (lookup_retired[e])
    );
  end

  // STATUS
  hdb_partition_status u_status (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .reg_addr          (reg_addr),
    .reg_rdata         (reg_rdata),
    .reg_clear         (reg_clear),
    .inserted_count    (inserted_count),
    .drop_range        (drop_range),
    .drop_full         (drop_full),
    .drop_no_timeslice (drop_no_timeslice),
    .drop_pool_count   (drop_pool_count),
    .queue_full        (queue_full),
    .late_marker       (late_marker),
    .lookup_taken      (lookup_taken),
    .lookup_retired    (lookup_retired),
    .lane_flush        (lane_flush),
    .word_read         (read_enable & ~read_empty),
    .elastic_level     (elastic_level),
    .queue_level       (queue_level)
  );

endmodule
