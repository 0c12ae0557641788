{
  "top": "padma_hdb",
  "files": [
    "rtl/hdb_pkg.sv",
    "rtl/hdb_clock_gate.sv",
    "rtl/hdb_clock_mux.sv",
    "rtl/hdb_synchronizer.sv",
    "rtl/hdb_reset_synchronizer.sv",
    "rtl/hdb_sram_256x64.sv",
    "rtl/hdb_sram_256x48.sv",
    "rtl/hdb_sram_64x64.sv",
    "rtl/hdb_lane_rx.sv",
    "rtl/hdb_elastic_buffer.sv",
    "rtl/hdb_deskew.sv",
    "rtl/hdb_insert_bank.sv",
    "rtl/hdb_insert.sv",
    "rtl/hdb_bank_arbiter.sv",
    "rtl/hdb_lookup_port.sv",
    "rtl/hdb_partition_status.sv",
    "rtl/hdb_partition.sv",
    "rtl/hdb_apb_bridge.sv",
    "rtl/hdb_registers.sv",
    "rtl/hdb_timeslice_control.sv",
    "rtl/hdb_link_register.sv",
    "rtl/hdb_seed_input.sv",
    "rtl/hdb_road_output.sv",
    "rtl/hdb_engine.sv",
    "rtl/padma_hdb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "rx_clk0", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "rx_clk1", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "rx_clk2", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "rx_clk3", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rx0_n", "active": "low", "sync": false},
    {"port": "rst_rx1_n", "active": "low", "sync": false},
    {"port": "rst_rx2_n", "active": "low", "sync": false},
    {"port": "rst_rx3_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "padma_hdb_tb",
    "files": ["tb/hdb_lane_driver.sv", "tb/padma_hdb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=skew",
      "+test=resets +random_start +verilator+rand+reset+2",
      "+test=late_seeds",
      "+test=epochs",
      "+test=hot_partition",
      "+test=markers",
      "+test=backpressure",
      "+test=apb",
      "+test=limits",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "hdb_partition",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/padma_hdb/config.mk",
    "sdc": ["constraints/padma_hdb_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
