// Binds the lane monitor into the bench and into each partition of the RTL.
bind padma_hdb_tb lane_monitor u_lane_monitor ();

bind hdb_partition partition_watch #(
  .HANDSHAKE_SEEN (1'b1)
) u_partition_watch (
  .rx_clk            (rx_clk),
  .lane_valid        (lane_valid),
  .lane_mark         (lane_mark),
  .lane_data         (lane_data),
  .partition_index   (partition_index),
  .core_clk          (core_clk),
  .rst_core_n        (rst_core_n),
  .ts_arrived        (ts_arrived),
  .ts_release        (ts_release),
  .ts_release_number (ts_release_number),
  .ts_release_epoch  (ts_release_epoch),
  .deskew_count      (u_deskew.count_q),
  .token_valid       (u_deskew.out_valid_q),
  .token_boundary    (u_deskew.out_boundary_q),
  .token_data        (u_deskew.out_data_q),
  .boundary_pending  (u_insert.boundary_pending_q),
  .entry_valid       (u_insert.entry_valid_q),
  .elastic_write     (u_elastic_buffer.write_count_q),
  .elastic_read      (u_elastic_buffer.read_count_q),
  .handshake_direct  (token_valid & token_ready)
);
