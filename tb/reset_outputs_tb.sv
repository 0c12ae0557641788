// Four-state run that applies every reset at its minimum length and counts unknown control outputs.
`timescale 1ns / 1ps

module reset_outputs_tb;

  import hdb_pkg::*;

  // TIMES (ns)
  localparam real CORE_PERIOD = 6.25;
  localparam real RX_PERIOD = 8.333;
  localparam real APB_PERIOD = 20.0;
  localparam real CORE_RESET_LENGTH = 80.0;
  localparam real RX_RESET_LENGTH = 40.0;
  localparam real APB_RESET_LENGTH = 80.0;
  localparam real FIRST_RESET = 30.0;
  localparam real SETTLE = 4 * APB_PERIOD;       // the reset synchronizers of the slowest clock
  localparam real TRAFFIC_START = 300.0;
  localparam real RUN_END = 16000.0;

  // TRAFFIC
  localparam int TIMESLICE_WORDS = 60;
  localparam int WORD_SPACING = 3;                // rx_clk cycles from one lane word to the next

  // CONTROL OUTPUTS
  // The top's link and APB handshakes, and the hardened partition's valid, credit and pulse outputs
  localparam int CONTROLS = 4 + 4 * PARTITIONS;

  // CLOCKS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic [PARTITIONS-1:0] rx_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(3.7);
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  for (genvar lane = 0; lane < PARTITIONS; lane++) begin : g_rx_clock
    initial begin
      #(1.0 + 1.9 * lane);
      forever #(RX_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // PORTS
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic [PARTITIONS-1:0] rst_rx_n = '1;

  logic [LANE_W-1:0] lane_data [PARTITIONS];
  logic [PARTITIONS-1:0] lane_valid = '0;
  logic [PARTITIONS-1:0] lane_mark = '0;

  logic seed_valid = 1'b0;
  logic [SEED_W-1:0] seed_data = '0;
  logic seed_ready;
  logic road_valid;
  logic [ROAD_W-1:0] road_data;
  logic road_ready = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [7:0] scan_out;

  initial begin
    for (int lane = 0; lane < PARTITIONS; lane++) begin
      lane_data[lane] = '0;
    end
  end

  padma_hdb dut (
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .rx_clk0     (rx_clk[0]),
    .rst_rx0_n   (rst_rx_n[0]),
    .lane0_data  (lane_data[0]),
    .lane0_valid (lane_valid[0]),
    .lane0_mark  (lane_mark[0]),
    .rx_clk1     (rx_clk[1]),
    .rst_rx1_n   (rst_rx_n[1]),
    .lane1_data  (lane_data[1]),
    .lane1_valid (lane_valid[1]),
    .lane1_mark  (lane_mark[1]),
    .rx_clk2     (rx_clk[2]),
    .rst_rx2_n   (rst_rx_n[2]),
    .lane2_data  (lane_data[2]),
    .lane2_valid (lane_valid[2]),
    .lane2_mark  (lane_mark[2]),
    .rx_clk3     (rx_clk[3]),
    .rst_rx3_n   (rst_rx_n[3]),
    .lane3_data  (lane_data[3]),
    .lane3_valid (lane_valid[3]),
    .lane3_mark  (lane_mark[3]),
    .seed_valid  (seed_valid),
    .seed_data   (seed_data),
    .seed_ready  (seed_ready),
    .road_valid  (road_valid),
    .road_data   (road_data),
    .road_ready  (road_ready),
    .pclk        (pclk),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // WATCHED SIGNALS
  // The partition's outputs are read at its ports, which the routed top keeps as hard instances.
  logic [ENGINES-1:0] control_value [CONTROLS];
  string control_name [CONTROLS];
  bit control_on_pclk [CONTROLS];

  assign control_value[0] = ENGINES'(seed_ready);
  assign control_value[1] = ENGINES'(road_valid);
  assign control_value[2] = ENGINES'(apb_pready);
  assign control_value[3] = ENGINES'(apb_pslverr);
  assign control_value[4] = dut.u_part0.lkp_req_credit;
  assign control_value[5] = dut.u_part0.lkp_res_valid;
  assign control_value[6] = ENGINES'(dut.u_part0.ts_arrived);
  assign control_value[7] = ENGINES'(dut.u_part0.ts_filled);
  assign control_value[8] = dut.u_part1.lkp_req_credit;
  assign control_value[9] = dut.u_part1.lkp_res_valid;
  assign control_value[10] = ENGINES'(dut.u_part1.ts_arrived);
  assign control_value[11] = ENGINES'(dut.u_part1.ts_filled);
  assign control_value[12] = dut.u_part2.lkp_req_credit;
  assign control_value[13] = dut.u_part2.lkp_res_valid;
  assign control_value[14] = ENGINES'(dut.u_part2.ts_arrived);
  assign control_value[15] = ENGINES'(dut.u_part2.ts_filled);
  assign control_value[16] = dut.u_part3.lkp_req_credit;
  assign control_value[17] = dut.u_part3.lkp_res_valid;
  assign control_value[18] = ENGINES'(dut.u_part3.ts_arrived);
  assign control_value[19] = ENGINES'(dut.u_part3.ts_filled);

  initial begin
    control_name[0] = "seed_ready";
    control_name[1] = "road_valid";
    control_name[2] = "apb_pready";
    control_name[3] = "apb_pslverr";
    for (int p = 0; p < PARTITIONS; p++) begin
      control_name[4 + 4 * p] = $sformatf("u_part%0d.lkp_req_credit", p);
      control_name[5 + 4 * p] = $sformatf("u_part%0d.lkp_res_valid", p);
      control_name[6 + 4 * p] = $sformatf("u_part%0d.ts_arrived", p);
      control_name[7 + 4 * p] = $sformatf("u_part%0d.ts_filled", p);
    end
    for (int i = 0; i < CONTROLS; i++) begin
      control_on_pclk[i] = (i == 2) || (i == 3);
    end
  end

  // SAMPLING
  // Each output is read in the middle of its own clock's cycle, from the end of the first resets on.
  bit checking = 1'b0;
  int samples [CONTROLS];
  int unknowns [CONTROLS];
  int highs [CONTROLS];                         // samples with a bit at 1
  real first_unknown_time [CONTROLS];
  string first_unknown_value [CONTROLS];

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      samples[i] = 0;
      unknowns[i] = 0;
      highs[i] = 0;
    end
  end

  function automatic void sample(input bit on_pclk);
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_on_pclk[i] == on_pclk) begin
        samples[i]++;
        if ($isunknown(control_value[i])) begin
          if (unknowns[i] == 0) begin
            first_unknown_time[i] = $realtime;
            first_unknown_value[i] = $sformatf("%b", control_value[i]);
          end
          unknowns[i]++;
        end else if (control_value[i] != '0) begin
          highs[i]++;
        end
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      sample(1'b0);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample(1'b1);
    end
  end

  // PARTITION STRAPS
  // The constraints treat partition_index as a static input, bounded from its pin with no hold check, and give
  // the paths from its register (partition_index_q) a second cycle. Both hold only while the strap and its
  // register keep the value tied at the top, which is asserted at the partition's pin and at the register's
  // output from the first release of the core reset on, in the routed netlist as in the RTL.
  logic [1:0] strap [PARTITIONS];
  logic [1:0] strap_q [PARTITIONS];
  bit straps_held = 1'b0;

  assign strap[0] = dut.u_part0.partition_index;
  assign strap[1] = dut.u_part1.partition_index;
  assign strap[2] = dut.u_part2.partition_index;
  assign strap[3] = dut.u_part3.partition_index;
`ifdef NETLIST
  assign strap_q[0] = {dut.u_part0.\partition_index_q[1] , dut.u_part0.\partition_index_q[0] };
  assign strap_q[1] = {dut.u_part1.\partition_index_q[1] , dut.u_part1.\partition_index_q[0] };
  assign strap_q[2] = {dut.u_part2.\partition_index_q[1] , dut.u_part2.\partition_index_q[0] };
  assign strap_q[3] = {dut.u_part3.\partition_index_q[1] , dut.u_part3.\partition_index_q[0] };
`else
  assign strap_q[0] = dut.u_part0.partition_index_q;
  assign strap_q[1] = dut.u_part1.partition_index_q;
  assign strap_q[2] = dut.u_part2.partition_index_q;
  assign strap_q[3] = dut.u_part3.partition_index_q;
`endif

  initial begin
    @(negedge rst_core_n);
    @(posedge rst_core_n);
    straps_held = 1'b1;
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_strap
    always @(strap[p] or posedge straps_held) begin
      if (straps_held) begin
        assert (strap[p] === 2'(p))
        else $error("partition %0d partition_index is %b after the core reset, tied to %0d", p, strap[p], p);
      end
    end

    always @(strap_q[p] or posedge straps_held) begin
      if (straps_held) begin
        assert (strap_q[p] === 2'(p))
        else $error("partition %0d partition_index_q is %b after the core reset, tied to %0d", p, strap_q[p], p);
      end
    end
  end

  // RESET PULSES
  task automatic core_reset();
    $display("RESET_OUTPUTS reset rst_core_n at %0.3f ns length %0.3f ns", $realtime, CORE_RESET_LENGTH);
    rst_core_n = 1'b0;
    #(CORE_RESET_LENGTH);
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset();
    $display("RESET_OUTPUTS reset rst_apb_n at %0.3f ns length %0.3f ns", $realtime, APB_RESET_LENGTH);
    rst_apb_n = 1'b0;
    #(APB_RESET_LENGTH);
    rst_apb_n = 1'b1;
  endtask

  task automatic rx_reset(input int lane);
    $display("RESET_OUTPUTS reset rst_rx%0d_n at %0.3f ns length %0.3f ns", lane, $realtime, RX_RESET_LENGTH);
    rst_rx_n[lane] = 1'b0;
    #(RX_RESET_LENGTH);
    rst_rx_n[lane] = 1'b1;
  endtask

  task automatic every_reset();
    fork
      core_reset();
      apb_reset();
      rx_reset(0);
      rx_reset(1);
      rx_reset(2);
      rx_reset(3);
    join
  endtask

  // SEQUENCE
  // From the unknown start every reset is asserted at once and released after its own length. Later
  // each reset comes alone in traffic, and at the end all come again with one common release.
  bit traffic = 1'b0;

  initial begin
    #(FIRST_RESET);
    every_reset();
    #(SETTLE);
    checking = 1'b1;
    $display("RESET_OUTPUTS checking from %0.3f ns", $realtime);

    #(TRAFFIC_START - $realtime);
    traffic = 1'b1;

    #(4000.0 - $realtime);
    rx_reset(0);
    #(400.0 - RX_RESET_LENGTH);
    rx_reset(1);
    #(400.0 - RX_RESET_LENGTH);
    rx_reset(2);
    #(400.0 - RX_RESET_LENGTH);
    rx_reset(3);

    #(6000.0 - $realtime);
    apb_reset();

    #(7000.0 - $realtime);
    core_reset();

    #(11000.0 - $realtime);
    fork
      core_reset();
      apb_reset();
      begin
        #(CORE_RESET_LENGTH - RX_RESET_LENGTH);
        fork
          rx_reset(0);
          rx_reset(1);
          rx_reset(2);
          rx_reset(3);
        join
      end
    join

    #(RUN_END - $realtime);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknowns[i] == 0) begin
        $display("RESET_OUTPUTS control %s samples %0d high %0d unknown 0", control_name[i], samples[i], highs[i]);
      end else begin
        $display("RESET_OUTPUTS control %s samples %0d high %0d unknown %0d first at %0.3f ns value %s",
          control_name[i], samples[i], highs[i], unknowns[i], first_unknown_time[i], first_unknown_value[i]);
      end
    end
    $display("RESET_OUTPUTS controls %0d", CONTROLS);
    $display("RESET_OUTPUTS end at %0.3f ns", $realtime);
    $finish;
  end

  // LANES
  // Each lane sends a marker and then data words of its own straw range at a third of its rate.
  int marker_number [PARTITIONS];

  for (genvar lane = 0; lane < PARTITIONS; lane++) begin : g_lane
    initial begin
      marker_number[lane] = 0;
      wait (traffic);
      forever begin
        @(negedge rx_clk[lane]);
        marker_number[lane]++;
        lane_valid[lane] <= 1'b1;
        lane_mark[lane] <= 1'b1;
        lane_data[lane] <= 32'(marker_number[lane]);
        for (int word = 0; word < TIMESLICE_WORDS; word++) begin
          repeat (WORD_SPACING - 1) begin
            @(negedge rx_clk[lane]);
            lane_valid[lane] <= 1'b0;
            lane_mark[lane] <= 1'b0;
          end
          @(negedge rx_clk[lane]);
          lane_valid[lane] <= 1'b1;
          lane_mark[lane] <= 1'b0;
          lane_data[lane] <= {6'd0, 5'(1 + word % 4), 2'(lane), 9'((word * 37) % 512), 10'((word * 13) % 1024)};
        end
        @(negedge rx_clk[lane]);
        lane_valid[lane] <= 1'b0;
        lane_mark[lane] <= 1'b0;
      end
    end
  end

  // SEEDS
  // Each seed names the timeslice before lane 0's newest marker, so it is held, taken or dropped
  // as late, depending on where the timeslices stand.
  initial begin
    int seed_count;
    seed_count = 0;
    wait (traffic);
    forever begin
      repeat (16) @(posedge core_clk);
      seed_data <= {16'(seed_count), 16'(marker_number[0] - 1), 5'd0, 5'd4,
        19'((seed_count % 4) * 512 * 256 + (seed_count * 41 % 512) * 256), 14'd0, 10'd500, 7'd100, 3'd3, 1'b0};
      seed_valid <= 1'b1;
      do begin
        @(posedge core_clk);
      end while (seed_ready !== 1'b1);
      seed_valid <= 1'b0;
      seed_count++;
    end
  end

  // ROAD READY
  initial begin
    int cycle;
    cycle = 0;
    wait (traffic);
    forever begin
      @(posedge core_clk);
      road_ready <= (cycle % 4) != 3;
      cycle++;
    end
  end

  // APB READS
  // ID and STATUS in turn. A transfer that gets no answer in 64 cycles is abandoned.
  initial begin
    int transfer;
    int wait_cycles;
    transfer = 0;
    wait (traffic);
    forever begin
      repeat (5) @(posedge pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      apb_paddr <= (transfer % 2 == 0) ? 12'h000 : 12'h008;
      @(posedge pclk);
      apb_penable <= 1'b1;
      wait_cycles = 0;
      do begin
        @(posedge pclk);
        wait_cycles++;
      end while (apb_pready !== 1'b1 && wait_cycles < 64);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      transfer++;
    end
  end

endmodule
