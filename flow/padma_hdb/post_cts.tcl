# STEPS AFTER THE TREE
# The common steps (constraints with the tree built, port cells, SRAM clocks, timing repair), then
# the clock nets over the kit's fanout limit are split while the layout is still only placed, and the
# repair runs again. The SRAM-clock step takes an SRAM's clock from a net further up the tree, which may
# already drive nearly the limit: in top run 24 two level-3 nets then drove 9 and 11 pins. Split only
# after the routed repair, as in top runs 24 and 25, the new buffers delayed whole subtrees behind the
# repair's back (0.12 and 0.35 ns of setup); here the repair that follows sees them. The ECO keeps its
# own split for what its repair moves.
source $::env(FLOW_DIR)/common/post_cts.tcl
# The block's core clock spread is narrowed on a trial route (flow/padma_hdb/clock_spread.tcl), ahead of
# the split and the repair that follows.
source $::env(FLOW_DIR)/padma_hdb/clock_spread.tcl
set spread_changes [balance_clock_spread]
source $::env(FLOW_DIR)/common/clock_fanout.tcl
set over [clock_nets_over $::env(CLOCK_FANOUT_LIMIT)]
utl::info FLW 967 "Clock nets over the fanout limit after the tree: [llength $over]"
if {[llength $over] == 0 && $spread_changes > 0} {
  repair_timing_helper
  detailed_placement
}
if {[llength $over] > 0} {
  set added [split_clock_fanout $over $::env(CLOCK_FANOUT_LIMIT) sg13g2_buf_8]

  # A split buffer that drives SRAM clock pins takes the trunk's cell. The split copies its driver's
  # cell, and in top run 36 a buf_4 drove two SRAMs over 199 fF at 0.44 ns of slew, so that their
  # clocks came 0.50 ns later and lost their lead over the read registers (setup -0.032 ns).
  foreach inst $added {
    set drives_sram 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_sram 1
      }
    }
    if {$drives_sram} {
      replace_cell [$inst getName] $::env(TRUNK_BUFFER_CELL)
      utl::info FLW 969 "[$inst getName]: drives SRAM clock pins, takes $::env(TRUNK_BUFFER_CELL)"
    }
  }
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
}
