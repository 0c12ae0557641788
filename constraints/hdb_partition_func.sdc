# CLOCKS
create_clock -name core_clk -period 6.25 [get_ports core_clk]
set_clock_uncertainty -setup 0.1875 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name rx_clk -period 8.333 [get_ports rx_clk]
set_clock_uncertainty -setup 0.25 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# MODE
# Functional operation keeps test_mode low, so the rx clock root mux passes rx_clk, the clock gates
# follow their enables and the reset synchronizers drive their domains.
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

# LANE, rx_clk
# Lane words are timed against rx_clk at the pin. The top carries lane wires and rx_clk from its
# south pins side by side, so 0.2 ns either way is left for their difference.
set lane_inputs [get_ports {lane_data* lane_valid lane_mark}]
set_input_delay -clock rx_clk -max 3.5 $lane_inputs
set_input_delay -clock rx_clk -min 3.1 $lane_inputs

# CORE LINKS, core_clk
# Lookup links, timeslice signals and the register port are timed in one cycle each way across up
# to 2.3 mm of the top's wire.
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {lkp_req_valid* lkp_req_data* ts_release ts_release_epoch*}]
set_input_delay {*}$core_side -max 4.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
# The register port comes from the registers of the top's APB block beside the partitions' inner
# edges. In top run 31 its address and clear reached the pins of partition 0, the farthest, about
# 3.3 ns after the partition's mean clock arrival (the top's slack there against the views, 0.590 and
# 0.644 ns, with the partition's own -0.107 and -0.080 ns at a budget of 4.0 ns). Its budget is 3.5 ns.
# The top's own timing and the flat timing check time the whole path.
set register_inputs [get_ports {reg_addr* reg_clear}]
set_input_delay {*}$core_side -max 3.5 $register_inputs
set_input_delay {*}$core_side -min 0.0 $register_inputs
# The release number comes from one register of the top's timeslice control, and took at most
# 3.05 ns of the cycle at the pins of the four partitions in top run 24 (slow corner, counted from the
# partition's mean clock arrival as the budget is). Its budget is 3.5 ns, which leaves the partition the
# rest of the cycle for the deskew's late-flag compare at the outer edge, 1,260 um from the pin. The top's
# own timing and the flat timing check time the whole path. Synthesis and layout aim at the links' 4.0 ns
# here too, 0.5 ns tighter, where the make flow names it in FLOW_RELEASE_NUMBER_BUDGET.
set release_number [get_ports ts_release_number*]
set release_budget 3.5
if {[info exists ::env(FLOW_RELEASE_NUMBER_BUDGET)] && $::env(FLOW_RELEASE_NUMBER_BUDGET) ne ""} {
  set release_budget $::env(FLOW_RELEASE_NUMBER_BUDGET)
}
set_input_delay {*}$core_side -max $release_budget $release_number
set_input_delay {*}$core_side -min 0.0 $release_number

set core_outputs [get_ports {lkp_req_credit* lkp_res_valid* lkp_res_data* ts_arrived* ts_filled reg_rdata*}]
set_output_delay {*}$core_side -max 3.8 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# SCAN, core_clk
# Each chain enters the top at its scan_in pin, which has 2.8 ns in functional operation, and goes
# straight to a partition over up to 2 ns of the top's wire. It leaves at scan_out for the top's
# own flops like the links above.
set_input_delay {*}$core_side -max 4.8 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 3.8 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0.0 [get_ports scan_out*]

# RESETS AND STRAPS
# Resets assert asynchronously and are released through a synchronizer in each domain. The bound
# only keeps assertion prompt. The shortest reset lasts five times both levels' bounds together.
set reset_inputs [get_ports {rst_core_n rst_rx_n}]
set_max_delay -ignore_clock_latency 4.0 -from $reset_inputs
# Reset assertion has no hold requirement, and release is timed after the synchronizer.
set_false_path -hold -from $reset_inputs

# partition_index is tied at the top and registered at its pin, and never changes in operation.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports partition_index*]
# A tied input has no hold requirement.
set_false_path -hold -from [get_ports partition_index*]
# The strap's register takes the tie on every edge, also in reset, and holds it from the first edge on.
# Its paths run across every SRAM row of the partition, so they get a second cycle. The reset-output
# run asserts that the register keeps the tie from the first core reset release on.
set strap_registers [get_cells partition_index_q*]
set_multicycle_path -setup 2 -from $strap_registers
# The hold check stays at the launch edge.
set_multicycle_path -hold 1 -from $strap_registers

# CROSSINGS BETWEEN rx_clk AND core_clk
# Gray pointers, the drop count and the rx reset state enter the other domain through a
# synchronizer's first stage. The bound keeps every bit of a Gray bus within one destination cycle
# of the others.
set first_stages [get_pins -of_objects [get_cells -hierarchical *stage1_q*] -filter "lib_pin_name == D"]
set_max_delay -ignore_clock_latency 4.0 -to $first_stages
# A synchronizer's first stage may go metastable, so hold is not checked into it.
set_false_path -hold -to $first_stages

# Elastic buffer words are held in rx flops until the synchronized write pointer has passed them,
# at least two core cycles after the write, so the read register samples them stable.
set buffer_words [get_cells -hierarchical *elastic*entry_q*]
set_max_delay -ignore_clock_latency 4.0 -from $buffer_words -to [get_clocks core_clk]
# A held word does not change at the read register's edge, so hold is not checked.
set_false_path -hold -from $buffer_words -to [get_clocks core_clk]

# SCAN STEPS BETWEEN rx_clk AND core_clk
# A scan chain can step between rx and core flops. With scan_en low that step carries nothing, but
# the timer still sees a path between the two clocks, so it is bounded like the crossings above.
# Scan inputs exist only once scan is stitched, and are sorted here by the clock of their flop.
set rx_scan_inputs {}
set core_scan_inputs {}
foreach scan_input [get_pins -quiet -hierarchical */SCD] {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $scan_input] -filter "lib_pin_name == CLK"]
  switch [get_full_name [get_property $clock_pin clocks]] {
    rx_clk { lappend rx_scan_inputs $scan_input }
    core_clk { lappend core_scan_inputs $scan_input }
  }
}

# Every chain starts and ends on a core flop, so a chain that passes rx flops steps both ways.
if {[llength $rx_scan_inputs] > 0} {
  # Scan step from rx to core flops, idle in functional operation
  set_max_delay -ignore_clock_latency 4.0 -from [get_clocks rx_clk] -to $core_scan_inputs
  # An idle scan step has no hold requirement in functional operation.
  set_false_path -hold -from [get_clocks rx_clk] -to $core_scan_inputs
  # Scan step from core to rx flops, idle in functional operation
  set_max_delay -ignore_clock_latency 4.0 -from [get_clocks core_clk] -to $rx_scan_inputs
  # An idle scan step has no hold requirement in functional operation.
  set_false_path -hold -from [get_clocks core_clk] -to $rx_scan_inputs
}
