# HOLD IN THE SHIFT MODE
# The flow's repairs read the functional constraints. In the shift mode, test_mode drives the pclk
# tree (at the top) and the rx_clk tree (in a partition) from core_clk, so that words which cross
# between those clocks, and which the functional mode times only for their largest delay, become
# paths of one clock and are timed for hold. Top run 16 missed that by 0.159 ns at the fast corner
# at sign-off, from the APB request toggle and held address (pclk tree) into their core_clk
# registers. This session repairs hold on the shift constraints at both corners, once the trees
# stand and before global routing; setup in shift (a 40 ns period) is not at stake.
define_corners slow fast
foreach lib $::env(SHIFT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SHIFT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SHIFT_DB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
source $::env(FLOW_DIR)/common/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

utl::info FLW 951 [format "Shift hold before repair: %.3f ns" [worst_slack -min]]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
utl::info FLW 952 [format "Shift hold after repair: %.3f ns, shift setup %.3f ns" [worst_slack -min] \
  [worst_slack -max]]
write_db $::env(SHIFT_DB)
