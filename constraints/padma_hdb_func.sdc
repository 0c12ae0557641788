# CLOCKS
create_clock -name core_clk -period 6.25 [get_ports core_clk]
set_clock_uncertainty -setup 0.1875 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 8.333 [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 0.25 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
}

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# MODE
# Functional operation keeps test_mode low, so the clock root muxes pass their own clocks, the clock
# gates follow their enables and the reset synchronizers drive their domains.
set_case_analysis 0 [get_ports test_mode]
# Functional operation keeps scan_en low. Shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# LANES, rx_clk0 to rx_clk3
# Each lane is timed against its own rx clock at the pin.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_data* lane${lane}_valid lane${lane}_mark]]
  set_input_delay -clock rx_clk$lane -max 3.3 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 3.3 $lane_inputs
}

# SEEDS AND ROADS, core_clk
set core_side [at_mean_arrival core_clk]
set link_inputs [get_ports {seed_valid seed_data* road_ready}]
set_input_delay {*}$core_side -max 2.8 $link_inputs
set_input_delay {*}$core_side -min 0.0 $link_inputs

set link_outputs [get_ports {seed_ready road_valid road_data*}]
set_output_delay {*}$core_side -max 3.1 $link_outputs
set_output_delay {*}$core_side -min 0.0 $link_outputs

# APB, pclk
set apb_side [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_side -max 8.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -max 8.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

# SCAN, core_clk
# Scan pins carry nothing in functional operation and take the seed and road budgets.
set_input_delay {*}$core_side -max 2.8 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 3.1 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0.0 [get_ports scan_out*]

# RESETS
# Resets assert asynchronously and are released through a synchronizer in each domain. The bound
# only keeps assertion prompt. The shortest reset lasts five times both levels' bounds together.
set reset_inputs [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_apb_n}]
set_max_delay -ignore_clock_latency 4.0 -from $reset_inputs
# Reset assertion has no hold requirement, and release is timed after the synchronizer.
set_false_path -hold -from $reset_inputs

# CROSSINGS BETWEEN pclk AND core_clk
# The synchronized core reset also clears the pclk side of the APB bridge, through that side's own
# reset synchronizer, which asserts at once and releases on pclk.
set apb_reset_stages [get_cells -hierarchical *apb_reset_sync*stage*_q*]
set_max_delay -ignore_clock_latency 4.0 -from [get_clocks core_clk] -to $apb_reset_stages
# Reset assertion has no hold requirement, and release is timed after the synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to $apb_reset_stages

# The APB request and acknowledge toggles and the ready flags enter the other domain through a
# synchronizer's first stage.
set first_stages [get_pins -of_objects [get_cells -hierarchical *stage1_q*] -filter "lib_pin_name == D"]
set_max_delay -ignore_clock_latency 4.0 -to $first_stages
# A synchronizer's first stage may go metastable, so hold is not checked into it.
set_false_path -hold -to $first_stages

# The request's address, data and direction are held on pclk from the request toggle until the
# acknowledge returns, and the core side takes them two core cycles after the toggle at the earliest.
set request_words [get_cells -hierarchical *apb*held_*_q*]
set_max_delay -ignore_clock_latency 4.0 -from $request_words -to [get_clocks core_clk]
# Held request words do not change at the core register's edge, so hold is not checked.
set_false_path -hold -from $request_words -to [get_clocks core_clk]

# The response is held on core_clk from the acknowledge toggle until the next request, and the pclk
# side takes it two pclk cycles after the toggle at the earliest.
set response_words [get_cells -hierarchical *apb*response_*_q*]
set_max_delay -ignore_clock_latency 4.0 -from $response_words -to [get_clocks pclk]
# Held response words do not change at the pclk register's edge, so hold is not checked.
set_false_path -hold -from $response_words -to [get_clocks pclk]

# SCAN STEPS BETWEEN pclk AND core_clk
# A scan chain can step between pclk and core flops. With scan_en low that step carries nothing,
# but the timer still sees a path between the two clocks, so it is bounded like the crossings above.
# Scan inputs exist only once scan is stitched, and are sorted here by the clock of their flop.
set pclk_scan_inputs {}
set core_scan_inputs {}
foreach scan_input [get_pins -quiet -hierarchical */SCD] {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $scan_input] -filter "lib_pin_name == CLK"]
  switch [get_full_name [get_property $clock_pin clocks]] {
    pclk { lappend pclk_scan_inputs $scan_input }
    core_clk { lappend core_scan_inputs $scan_input }
  }
}

# Every chain starts and ends on a core flop, so a chain that passes pclk flops steps both ways.
if {[llength $pclk_scan_inputs] > 0} {
  # Scan step from pclk to core flops, idle in functional operation
  set_max_delay -ignore_clock_latency 4.0 -from [get_clocks pclk] -to $core_scan_inputs
  # An idle scan step has no hold requirement in functional operation.
  set_false_path -hold -from [get_clocks pclk] -to $core_scan_inputs
  # Scan step from core to pclk flops, idle in functional operation
  set_max_delay -ignore_clock_latency 4.0 -from [get_clocks core_clk] -to $pclk_scan_inputs
  # An idle scan step has no hold requirement in functional operation.
  set_false_path -hold -from [get_clocks core_clk] -to $pclk_scan_inputs
}
