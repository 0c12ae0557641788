# Port budgets count from the clock arrival at the registers, so the constraints are read again now
# that the tree stands, and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/sram_clock.tcl
repair_timing_helper
detailed_placement
