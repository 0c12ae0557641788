# STEPS AFTER THE TREE
# The common steps (constraints with the tree built, port cells, SRAM clocks, timing repair), then
# the clock nets over the kit's fanout limit are split while the layout is still only placed, and the
# repair runs again. The SRAM-clock step takes an SRAM's clock from a net further up the tree, which may
# already drive nearly the limit: in top run 24 two level-3 nets then drove 9 and 11 pins. Split only
# after the routed repair, as in top runs 24 and 25, the new buffers delayed whole subtrees behind the
# repair's back (0.12 and 0.35 ns of setup); here the repair that follows sees them. The ECO keeps its
# own split for what its repair moves.
source $::env(FLOW_DIR)/common/post_cts.tcl
source $::env(FLOW_DIR)/common/clock_fanout.tcl
set over [clock_nets_over $::env(CLOCK_FANOUT_LIMIT)]
utl::info FLW 967 "Clock nets over the fanout limit after the tree: [llength $over]"
if {[llength $over] > 0} {
  split_clock_fanout $over $::env(CLOCK_FANOUT_LIMIT) sg13g2_buf_8
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
}
