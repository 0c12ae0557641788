# Slow-corner timing of a placed database, with wires estimated from the placement. Before the clock
# tree the clocks are ideal. After it they are propagated and the port budgets count from the tree.
define_corners slow
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
if {$::env(TIMING_CLOCKS) == "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {$::env(TIMING_CLOCKS) == "propagated"} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
source $::env(FLOW_DIR)/common/parasitics.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 3 -fields {fanout cap slew} >> $report
report_checks -path_delay min -digits 3 >> $report
