# CLOCKS
# In shift every clock root mux selects core_clk, so core_clk clocks every flop.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# The tester holds test_mode high in shift. It switches the rx and pclk roots to core_clk, opens
# every clock gate and makes the reset synchronizers pass their raw pins.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the resets inactive in shift, because in test mode they reach the flops directly.
set_case_analysis 1 [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_apb_n}]
# The tester holds the lane clocks low in shift, since each partition takes core_clk in test mode.
set_case_analysis 0 [get_ports {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# TESTER, core_clk
# The tester takes 10 ns of the 40 ns shift cycle on each side. scan_en, which the tester raises for
# shift and lowers for capture, is timed through its buffer tree to every scan-enable pin, so the
# flops' data paths are timed in shift too. Functional pins reach only those data paths, and get the
# same budget.
set core_side [at_mean_arrival core_clk]
set tester_inputs [get_ports {scan_en scan_in* lane*_data* lane*_valid lane*_mark seed_valid seed_data* road_ready}]
lappend tester_inputs {*}[get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$core_side -max 10.0 $tester_inputs
set_input_delay {*}$core_side -min 0.0 $tester_inputs

set tester_outputs [get_ports {scan_out* seed_ready road_valid road_data* apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$core_side -max 10.0 $tester_outputs
set_output_delay {*}$core_side -min 0.0 $tester_outputs
