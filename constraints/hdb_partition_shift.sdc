# CLOCKS
# In shift the rx clock root mux selects core_clk, so core_clk clocks every flop.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# The tester holds test_mode high in shift. It switches the rx clock root to core_clk, opens every
# clock gate and makes the reset synchronizers pass their raw pins.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the resets inactive in shift, because in test mode they reach the flops directly.
set_case_analysis 1 [get_ports {rst_core_n rst_rx_n}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS FROM THE TOP'S PINS, core_clk
# Each chain enters the top at its scan_in pin and goes straight to a partition, and the lanes come
# from the south pins under it. The tester takes 10 ns of the shift cycle at those pins, and the
# top's wire up to 2 ns more. scan_en, which the tester raises for shift and lowers for capture, is
# timed the same way through its buffer tree to every scan-enable pin, so the flops' data paths are
# timed in shift too.
set core_side [at_mean_arrival core_clk]
set tester_inputs [get_ports {scan_en scan_in* lane_data* lane_valid lane_mark}]
set_input_delay {*}$core_side -max 12.0 $tester_inputs
set_input_delay {*}$core_side -min 0.0 $tester_inputs

# CORE LINKS, core_clk
# Links to and from the top's own flops keep their functional budgets. A chain leaves the
# partition at scan_out for the top's own flops.
set core_inputs [get_ports {lkp_req_valid* lkp_req_data* ts_release ts_release_epoch* reg_addr* reg_clear}]
set_input_delay {*}$core_side -max 4.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
# The release number's budget, and the flow's aim, as in the functional constraints
set release_number [get_ports ts_release_number*]
set release_budget 3.5
if {[info exists ::env(FLOW_RELEASE_NUMBER_BUDGET)] && $::env(FLOW_RELEASE_NUMBER_BUDGET) ne ""} {
  set release_budget $::env(FLOW_RELEASE_NUMBER_BUDGET)
}
set_input_delay {*}$core_side -max $release_budget $release_number
set_input_delay {*}$core_side -min 0.0 $release_number

set core_outputs [get_ports {lkp_req_credit* lkp_res_valid* lkp_res_data* ts_arrived* ts_filled reg_rdata* scan_out*}]
set_output_delay {*}$core_side -max 3.8 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# STRAPS
# partition_index is tied at the top and registered at its pin, and never changes in operation.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports partition_index*]
# A tied input has no hold requirement.
set_false_path -hold -from [get_ports partition_index*]
