# Exceptions inside the partitions that the top's constraints leave to the partition's own run. A flat
# functional session reads them after the top's constraints, with the same bounds and reasons as the
# partition's constraints give.

# ELASTIC BUFFER WORDS
# Elastic buffer words are held in rx flops until the synchronized write pointer has passed them,
# at least two core cycles after the write, so the read register samples them stable.
set buffer_words [get_cells -hierarchical *elastic*entry_q*]
set_max_delay -ignore_clock_latency 4.0 -from $buffer_words -to [get_clocks core_clk]
# A held word does not change at the read register's edge, so hold is not checked.
set_false_path -hold -from $buffer_words -to [get_clocks core_clk]

# SCAN STEPS BETWEEN THE LANE CLOCKS AND core_clk
# A chain can step between a lane's rx flops and core flops. With scan_en low that step carries
# nothing, but the timer still sees a path between the two clocks, so it is bounded like a crossing.
set rx_scan_inputs {}
set core_scan_inputs {}
foreach scan_input [get_pins -quiet -hierarchical */SCD] {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $scan_input] -filter "lib_pin_name == CLK"]
  set clock [get_full_name [get_property $clock_pin clocks]]
  if {[string match rx_clk* $clock]} {
    lappend rx_scan_inputs $scan_input
  } elseif {$clock eq "core_clk"} {
    lappend core_scan_inputs $scan_input
  }
}

if {[llength $rx_scan_inputs] > 0} {
  # Scan step from rx to core flops, idle in functional operation
  set_max_delay -ignore_clock_latency 4.0 -from [get_clocks rx_clk*] -to $core_scan_inputs
  # An idle scan step has no hold requirement in functional operation.
  set_false_path -hold -from [get_clocks rx_clk*] -to $core_scan_inputs
  # Scan step from core to rx flops, idle in functional operation
  set_max_delay -ignore_clock_latency 4.0 -from [get_clocks core_clk] -to $rx_scan_inputs
  # An idle scan step has no hold requirement in functional operation.
  set_false_path -hold -from [get_clocks core_clk] -to $rx_scan_inputs
}

# PARTITION STRAPS
# Each partition's strap register holds its tie from the first edge on, so its paths get a second
# cycle, as in the partition's own constraints.
set strap_registers [get_cells -hierarchical *partition_index_q*]
set_multicycle_path -setup 2 -from $strap_registers
# The hold check stays at the launch edge.
set_multicycle_path -hold 1 -from $strap_registers

# RESETS ACROSS BOTH LEVELS
# Each level bounds its part of a reset's assertion by 4.0 ns, the top from its pin to a partition's
# reset pin and the partition from there to its synchronizers, so a flat path through a partition's
# reset pin has their sum.
set partition_reset_pins [get_pins {u_part*/rst_core_n u_part*/rst_rx_n}]
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_core_n rst_rx*_n}] -through $partition_reset_pins
