// Hit database and road finder: four lane partitions and the track-following engines.
module padma_hdb
  import hdb_pkg::*;
(
  // CORE
  input  logic                 core_clk,
  input  logic                 rst_core_n,

  // LANES
  input  logic                 rx_clk0,
  input  logic                 rst_rx0_n,
  input  logic [LANE_W-1:0]    lane0_data,
  input  logic                 lane0_valid,
  input  logic                 lane0_mark,
  input  logic                 rx_clk1,
  input  logic                 rst_rx1_n,
  input  logic [LANE_W-1:0]    lane1_data,
  input  logic                 lane1_valid,
  input  logic                 lane1_mark,
  input  logic                 rx_clk2,
  input  logic                 rst_rx2_n,
  input  logic [LANE_W-1:0]    lane2_data,
  input  logic                 lane2_valid,
  input  logic                 lane2_mark,
  input  logic                 rx_clk3,
  input  logic                 rst_rx3_n,
  input  logic [LANE_W-1:0]    lane3_data,
  input  logic                 lane3_valid,
  input  logic                 lane3_mark,

  // SEEDS
  input  logic                 seed_valid,
  input  logic [SEED_W-1:0]    seed_data,
  output logic                 seed_ready,

  // ROADS
  output logic                 road_valid,
  output logic [ROAD_W-1:0]    road_data,
  input  logic                 road_ready,

  // APB
  input  logic                 pclk,
  input  logic                 rst_apb_n,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // TEST
  input  logic                 test_mode,
  // Chain k enters partition k/2 at its chain k mod 2, which this level wires here. The rest of each
  // chain, from the partition's scan output through the top's flops to scan_out, is stitched into
  // the netlist after synthesis, so the partitions' scan outputs end open here.
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic                        core_rst_n;
  logic                        apb_clk;

  hdb_reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  hdb_clock_mux u_pclk_mux (
    .clk_func (pclk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (apb_clk)
  );

  // TIMESLICES
  logic [PARTITIONS-1:0]       arrived;
  logic [PARTITIONS-1:0]       arrived_unnumbered;
  logic [PARTITIONS*TS_W-1:0]  arrived_number;
  logic [PARTITIONS-1:0]       filled;
  logic                        release_pulse;
  logic [TS_W-1:0]             release_number;
  logic [EPOCH_W-1:0]          release_epoch;
  logic                        open_valid;
  logic [TS_W-1:0]             open_number;
  logic [EPOCH_W-1:0]          open_epoch;
  logic                        clear;
  logic [31:0]                 releases;
  logic [31:0]                 timeout_releases;
  logic [31:0]                 mismatches;

  hdb_timeslice_control u_timeslice (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .arrived            (arrived),
    .arrived_unnumbered (arrived_unnumbered),
    .arrived_number     (arrived_number),
    .filled             (filled),
    .release_pulse      (release_pulse),
    .release_number     (release_number),
    .release_epoch      (release_epoch),
    .open_valid         (open_valid),
    .open_number        (open_number),
    .open_epoch         (open_epoch),
    .clear              (clear),
    .releases           (releases),
    .timeout_releases   (timeout_releases),
    .mismatches         (mismatches)
  );

  // LOOKUP LINKS
  // Engine e's link to partition p is bit e, or slice e, of partition p's packed buses.
  logic [ENGINES-1:0]          link_req_valid [PARTITIONS];
  logic [ENGINES*REQ_W-1:0]    link_req_data [PARTITIONS];
  logic [ENGINES-1:0]          link_req_credit [PARTITIONS];
  logic [ENGINES-1:0]          link_res_valid [PARTITIONS];
  logic [ENGINES*RES_W-1:0]    link_res_data [PARTITIONS];

  // ENGINES
  logic [ENGINES-1:0]          seed_free;
  logic [ENGINES-1:0]          seed_take;
  logic [SEED_W-1:0]           engine_seed;
  logic                        engine_seed_retired;
  logic [ENGINES-1:0]          engine_road_valid;
  logic [ENGINES*ROAD_W-1:0]   engine_road;
  logic [ENGINES-1:0]          engine_road_urgent;
  logic [ENGINES-1:0]          engine_road_take;
  logic [ENGINES*32-1:0]       engine_steps;
  logic [ENGINES*8-1:0]        engine_max_latency;
  logic [ENGINES*32-1:0]       engine_roads;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [PARTITIONS-1:0]       req_valid;
    logic [PARTITIONS*REQ_W-1:0] req_data;
    logic [PARTITIONS-1:0]       req_credit;
    logic [PARTITIONS-1:0]       res_valid;
    logic [PARTITIONS*RES_W-1:0] res_data;

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
      assign link_req_valid[p][e] = req_valid[p];
      assign link_req_data[p][e*REQ_W +: REQ_W] = req_data[p*REQ_W +: REQ_W];
      assign req_credit[p] = link_req_credit[p][e];
      assign res_valid[p] = link_res_valid[p][e];
      assign res_data[p*RES_W +: RES_W] = link_res_data[p][e*RES_W +: RES_W];
    end

    hdb_engine u_engine (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .seed_free    (seed_free[e]),
      .seed_take    (seed_take[e]),
      .seed_data    (engine_seed),
      .seed_retired (engine_seed_retired),
      .open_epoch   (open_epoch),
      .close        (release_pulse),
      .req_valid    (req_valid),
      .req_data     (req_data),
      .req_credit   (req_credit),
      .res_valid    (res_valid),
      .res_data     (res_data),
      .road_valid   (engine_road_valid[e]),
      .road_data    (engine_road[e*ROAD_W +: ROAD_W]),
      .road_urgent  (engine_road_urgent[e]),
      .road_take    (engine_road_take[e]),
      .clear        (clear),
      .steps        (engine_steps[e*32 +: 32]),
      .roads        (engine_roads[e*32 +: 32]),
      .max_latency  (engine_max_latency[e*8 +: 8])
    );
  end

  // SEED AND ROAD LINKS
  logic [31:0]                 seeds_accepted;
  logic [31:0]                 seeds_late;
  logic [31:0]                 roads;
  logic [31:0]                 roads_incomplete;

  // The seed pins are on the west edge, two partitions away from the seed input, so a register
  // slice at the edge takes the link and the wires across the partitions run between registers.
  logic                        edge_seed_valid;
  logic [SEED_W-1:0]           edge_seed_data;
  logic                        edge_seed_ready;

  hdb_link_register #(
    .WIDTH (SEED_W)
  ) u_seed_link (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .in_valid  (seed_valid),
    .in_data   (seed_data),
    .in_ready  (seed_ready),
    .out_valid (edge_seed_valid),
    .out_data  (edge_seed_data),
    .out_ready (edge_seed_ready)
  );

  hdb_seed_input u_seed_input (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .seed_valid          (edge_seed_valid),
    .seed_data           (edge_seed_data),
    .seed_ready          (edge_seed_ready),
    .open_valid          (open_valid),
    .open_number         (open_number),
    .engine_free         (seed_free),
    .engine_take         (seed_take),
    .engine_seed         (engine_seed),
    .engine_seed_retired (engine_seed_retired),
    .clear               (clear),
    .accepted            (seeds_accepted),
    .late                (seeds_late)
  );

  hdb_road_output u_road_output (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .engine_valid     (engine_road_valid),
    .engine_road      (engine_road),
    .engine_urgent    (engine_road_urgent),
    .engine_take      (engine_road_take),
    .road_valid       (road_valid),
    .road_data        (road_data),
    .road_ready       (road_ready),
    .clear            (clear),
    .roads            (roads),
    .roads_incomplete (roads_incomplete)
  );

  // REGISTERS
  logic                        reg_req;
  logic                        reg_write;
  logic [11:0]                 reg_addr;
  logic [31:0]                 reg_wdata;
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;
  logic                        reg_error;
  logic [4:0]                  partition_address;
  logic [PARTITIONS*32-1:0]    partition_rdata;

  // The bridge's core side takes the synchronized core reset, so that its release is clean.
  hdb_apb_bridge u_apb_bridge (
    .pclk        (apb_clk),
    .rst_apb_n   (rst_apb_n),
    .core_clk    (core_clk),
    .rst_core_n  (core_rst_n),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  hdb_registers u_registers (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .partition_address  (partition_address),
    .partition_rdata    (partition_rdata),
    .clear              (clear),
    .open_valid         (open_valid),
    .open_epoch         (open_epoch),
    .open_number        (open_number),
    .releases           (releases),
    .timeout_releases   (timeout_releases),
    .mismatches         (mismatches),
    .seeds_accepted     (seeds_accepted),
    .seeds_late         (seeds_late),
    .roads              (roads),
    .roads_incomplete   (roads_incomplete),
    .engine_steps       (engine_steps),
    .engine_max_latency (engine_max_latency),
    .engine_roads       (engine_roads)
  );

  // PARTITIONS, WEST TO EAST
  /* verilator lint_off PINCONNECTEMPTY */
  hdb_partition u_part0 (
    .rx_clk                (rx_clk0),
    .rst_rx_n              (rst_rx0_n),
    .lane_data             (lane0_data),
    .lane_valid            (lane0_valid),
    .lane_mark             (lane0_mark),
    .core_clk              (core_clk),
    .rst_core_n            (rst_core_n),
    .partition_index       (2'd0),
    .lkp_req_valid         (link_req_valid[0]),
    .lkp_req_data          (link_req_data[0]),
    .lkp_req_credit        (link_req_credit[0]),
    .lkp_res_valid         (link_res_valid[0]),
    .lkp_res_data          (link_res_data[0]),
    .ts_arrived            (arrived[0]),
    .ts_arrived_unnumbered (arrived_unnumbered[0]),
    .ts_arrived_number     (arrived_number[0*TS_W +: TS_W]),
    .ts_release            (release_pulse),
    .ts_release_number     (release_number),
    .ts_release_epoch      (release_epoch),
    .ts_filled             (filled[0]),
    .reg_addr              (partition_address),
    .reg_rdata             (partition_rdata[0*32 +: 32]),
    .reg_clear             (clear),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[1:0]),
    .scan_out              ()
  );

  hdb_partition u_part1 (
    .rx_clk                (rx_clk1),
    .rst_rx_n              (rst_rx1_n),
    .lane_data             (lane1_data),
    .lane_valid            (lane1_valid),
    .lane_mark             (lane1_mark),
    .core_clk              (core_clk),
    .rst_core_n            (rst_core_n),
    .partition_index       (2'd1),
    .lkp_req_valid         (link_req_valid[1]),
    .lkp_req_data          (link_req_data[1]),
    .lkp_req_credit        (link_req_credit[1]),
    .lkp_res_valid         (link_res_valid[1]),
    .lkp_res_data          (link_res_data[1]),
    .ts_arrived            (arrived[1]),
    .ts_arrived_unnumbered (arrived_unnumbered[1]),
    .ts_arrived_number     (arrived_number[1*TS_W +: TS_W]),
    .ts_release            (release_pulse),
    .ts_release_number     (release_number),
    .ts_release_epoch      (release_epoch),
    .ts_filled             (filled[1]),
    .reg_addr              (partition_address),
    .reg_rdata             (partition_rdata[1*32 +: 32]),
    .reg_clear             (clear),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[3:2]),
    .scan_out              ()
  );

  hdb_partition u_part2 (
    .rx_clk                (rx_clk2),
    .rst_rx_n              (rst_rx2_n),
    .lane_data             (lane2_data),
    .lane_valid            (lane2_valid),
    .lane_mark             (lane2_mark),
    .core_clk              (core_clk),
    .rst_core_n            (rst_core_n),
    .partition_index       (2'd2),
    .lkp_req_valid         (link_req_valid[2]),
    .lkp_req_data          (link_req_data[2]),
    .lkp_req_credit        (link_req_credit[2]),
    .lkp_res_valid         (link_res_valid[2]),
    .lkp_res_data          (link_res_data[2]),
    .ts_arrived            (arrived[2]),
    .ts_arrived_unnumbered (arrived_unnumbered[2]),
    .ts_arrived_number     (arrived_number[2*TS_W +: TS_W]),
    .ts_release            (release_pulse),
    .ts_release_number     (release_number),
    .ts_release_epoch      (release_epoch),
    .ts_filled             (filled[2]),
    .reg_addr              (partition_address),
    .reg_rdata             (partition_rdata[2*32 +: 32]),
    .reg_clear             (clear),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[5:4]),
    .scan_out              ()
  );

  hdb_partition u_part3 (
    .rx_clk                (rx_clk3),
    .rst_rx_n              (rst_rx3_n),
    .lane_data             (lane3_data),
    .lane_valid            (lane3_valid),
    .lane_mark             (lane3_mark),
    .core_clk              (core_clk),
    .rst_core_n            (rst_core_n),
    .partition_index       (2'd3),
    .lkp_req_valid         (link_req_valid[3]),
    .lkp_req_data          (link_req_data[3]),
    .lkp_req_credit        (link_req_credit[3]),
    .lkp_res_valid         (link_res_valid[3]),
    .lkp_res_data          (link_res_data[3]),
    .ts_arrived            (arrived[3]),
    .ts_arrived_unnumbered (arrived_unnumbered[3]),
    .ts_arrived_number     (arrived_number[3*TS_W +: TS_W]),
    .ts_release            (release_pulse),
    .ts_release_number     (release_number),
    .ts_release_epoch      (release_epoch),
    .ts_filled             (filled[3]),
    .reg_addr              (partition_address),
    .reg_rdata             (partition_rdata[3*32 +: 32]),
    .reg_clear             (clear),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:6]),
    .scan_out              ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
