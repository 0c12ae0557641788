// Binds the lane monitor into the bench and into each partition of the routed netlists.
bind padma_hdb_tb lane_monitor u_lane_monitor ();

// The netlist keeps each register's name as a flat net, one net a bit. It has no net for the
// deskew buffer's handshake, which the monitor rebuilds from these registers.
bind hdb_partition partition_watch u_partition_watch (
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
  .deskew_count      ({\u_deskew.count_q[3] , \u_deskew.count_q[2] , \u_deskew.count_q[1] ,
                      \u_deskew.count_q[0] }),
  .token_valid       (\u_deskew.out_valid_q ),
  .token_boundary    (\u_deskew.out_boundary_q ),
  .token_data        ({\u_deskew.out_data_q[25] , \u_deskew.out_data_q[24] , \u_deskew.out_data_q[23] ,
                      \u_deskew.out_data_q[22] , \u_deskew.out_data_q[21] , \u_deskew.out_data_q[20] ,
                      \u_deskew.out_data_q[19] , \u_deskew.out_data_q[18] , \u_deskew.out_data_q[17] ,
                      \u_deskew.out_data_q[16] , \u_deskew.out_data_q[15] , \u_deskew.out_data_q[14] ,
                      \u_deskew.out_data_q[13] , \u_deskew.out_data_q[12] , \u_deskew.out_data_q[11] ,
                      \u_deskew.out_data_q[10] , \u_deskew.out_data_q[9] , \u_deskew.out_data_q[8] ,
                      \u_deskew.out_data_q[7] , \u_deskew.out_data_q[6] , \u_deskew.out_data_q[5] ,
                      \u_deskew.out_data_q[4] , \u_deskew.out_data_q[3] , \u_deskew.out_data_q[2] ,
                      \u_deskew.out_data_q[1] , \u_deskew.out_data_q[0] }),
  .boundary_pending  (\u_insert.boundary_pending_q ),
  .entry_valid       ({\u_insert.entry_valid_q[7] , \u_insert.entry_valid_q[6] ,
                      \u_insert.entry_valid_q[5] , \u_insert.entry_valid_q[4] ,
                      \u_insert.entry_valid_q[3] , \u_insert.entry_valid_q[2] ,
                      \u_insert.entry_valid_q[1] , \u_insert.entry_valid_q[0] }),
  .elastic_write     ({\u_elastic_buffer.write_count_q[4] , \u_elastic_buffer.write_count_q[3] ,
                      \u_elastic_buffer.write_count_q[2] , \u_elastic_buffer.write_count_q[1] ,
                      \u_elastic_buffer.write_count_q[0] }),
  .elastic_read      ({\u_elastic_buffer.read_count_q[4] , \u_elastic_buffer.read_count_q[3] ,
                      \u_elastic_buffer.read_count_q[2] , \u_elastic_buffer.read_count_q[1] ,
                      \u_elastic_buffer.read_count_q[0] }),
  .handshake_direct  (1'b0)
);
