# Port budgets count from the clock arrival at the registers, so the constraints are read again now
# that the tree stands, and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {[info exists ::env(PORT_OUTPUT_BUFFER)]} {
  source $::env(FLOW_DIR)/common/port_cells.tcl
  detailed_placement
}
estimate_parasitics -placement

# Each port keeps the buffer that stands between it and the logic: the repairs remove buffers where
# that gains time, and had removed those of scan_in[1] (partition run 14) and apb_psel and apb_pwrite
# (top run 16), whose ports then met logic directly. Held buffers may not be resized either.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
utl::info FLW 953 "Port buffers held: $held"

source $::env(FLOW_DIR)/common/sram_clock.tcl
if {[info exists ::env(USEFUL_SKEW_LIST)] && $::env(USEFUL_SKEW_LIST) != ""} {
  source $::env(FLOW_DIR)/common/skew_list.tcl
}
if {([info exists ::env(USEFUL_SKEW_MAX)] && $::env(USEFUL_SKEW_MAX) != "")
    || ([info exists ::env(CLOCK_GATE_SKEW)] && $::env(CLOCK_GATE_SKEW) != "")} {
  source $::env(FLOW_DIR)/common/clock_balance.tcl
}
repair_timing_helper
detailed_placement
