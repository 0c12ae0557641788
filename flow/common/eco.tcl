# TIMING ECO ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold are repaired against extracted parasitics at both corners. Only
# the nets of new, resized or moved cells are routed again, and the rest of the routing stays.
source $::env(PNR_ECO)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
# Constraint files that budget ports from the tree's arrivals branch on this
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(FLOW_DIR)/common/route_clean.tcl

# The level's global routing settings, as in the flow: layer adjustments, and the partition's Metal5
# bands. Without them the first ECO of partition run 14 routed wires on Metal5 over an SRAM row,
# where seven shorts were left that no later routing removed.
foreach script $::env(ECO_ROUTE_SCRIPTS) {
  source $script
}
set_dont_use $::env(DONT_USE_CELLS)

# Each corner reads the extraction with its own capacitance factor, as sign-off does.
proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -allow_connection_faults
  set files [write_corner_spefs [file rootname $::env(ECO_SPEF)] {slow fast}]
  read_spef -corner slow [dict get $files slow]
  read_spef -corner fast [dict get $files fast]
}

extract
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# The router's repair of a routed database: rounds of repair, routing of the changed nets and
# extraction with the slow corner's rules, each round taken back if it gains too little or its
# routing leaves violations. The rounds that this flow ran itself before moved every cell that
# legalisation touched and routed all their nets again: partition run 14's round took 47 minutes
# and left shorts over an SRAM row. On the same database this repair took 7 minutes, left no
# violation and took setup from -0.563 to -0.302 ns, with no slew or load over its limit.
remove_fillers
# Planned cells whose registers take their clock more than ECO_SKEW_BOUND after the earliest register
# take smaller cells (flow/common/useful_skew.tcl, bound_planned), ahead of the repair, which then
# meets the paths that they no longer serve.
proc planned_bound {} {
  if {![info exists ::env(ECO_SKEW_BOUND)] || $::env(ECO_SKEW_BOUND) == ""} {
    return
  }
  source $::env(FLOW_DIR)/common/useful_skew.tcl
  set latest [expr {[register_clock_arrival $::env(ECO_SKEW_CLOCK) min] + $::env(ECO_SKEW_BOUND)}]
  routed_edits_open
  set bounded [bound_planned $::env(ECO_SKEW_CELLS) $latest $::env(ECO_SKEW_CLOCK)]
  if {[llength $bounded] > 0} {
    utl::info FLW 980 "Planned bound: [llength $bounded] planned cells made smaller; [routed_edits_close $::env(SLOW_RULES) $::env(ECO_TIME_LIMIT)]"
    clean_route $::env(ECO_DRC_REPORT)
    extract
  } else {
    global_route -end_incremental
    utl::info FLW 980 [format "Planned bound: every planned register within %.3f ns" $latest]
  }
}
planned_bound
# Rounds of a buffer beside each driver of a long, slow net on the paths that miss setup
# (flow/common/drive.tcl), routed by the router's edit step, each followed by the repair.
set repaired 0
if {[info exists ::env(ECO_DRIVE_SLEW)] && $::env(ECO_DRIVE_SLEW) != ""} {
  source $::env(FLOW_DIR)/common/drive.tcl
  for {set round 1} {$round <= $::env(ECO_DRIVE_ROUNDS)} {incr round} {
    routed_edits_open
    set driven [strong_drive $::env(ECO_DRIVE_MARGIN) $::env(ECO_DRIVE_SLEW) $::env(ECO_DRIVE_CELL) $::env(ECO_DRIVE_COUNT)]
    if {[llength $driven] == 0} {
      global_route -end_incremental
      break
    }
    utl::info FLW 977 "Strong drive, round $round: [llength $driven] nets; [routed_edits_close $::env(SLOW_RULES) $::env(ECO_TIME_LIMIT)]"
    clean_route $::env(ECO_DRC_REPORT)
    if {$::env(ECO_ROUNDS) > 0} {
      routed_repair $::env(SLOW_RULES) $::env(ECO_ROUNDS) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
        $::env(ECO_TIME_LIMIT) $::env(ECO_EFFORT)
      clean_route $::env(ECO_DRC_REPORT)
      set repaired 1
    }
    extract
    report_worst_slack -max -digits 3
  }
}
if {$::env(ECO_ROUNDS) > 0 && !$repaired} {
  routed_repair $::env(SLOW_RULES) $::env(ECO_ROUNDS) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
    $::env(ECO_TIME_LIMIT) $::env(ECO_EFFORT)
  clean_route $::env(ECO_DRC_REPORT)
}
# Clock nets that the repair left over the fanout limit are split, and their changes routed.
if {[info exists ::env(ECO_CLOCK_FANOUT)] && $::env(ECO_CLOCK_FANOUT) != ""} {
  source $::env(FLOW_DIR)/common/clock_fanout.tcl
  set over [clock_nets_over $::env(ECO_CLOCK_FANOUT)]
  if {[llength $over] > 0} {
    routed_edits_open
    split_clock_fanout $over $::env(ECO_CLOCK_FANOUT) sg13g2_buf_8
    utl::info FLW 966 "Clock nets split: [routed_edits_close $::env(SLOW_RULES) $::env(ECO_TIME_LIMIT)]"
    clean_route $::env(ECO_DRC_REPORT)
  }
}
# Nets into SRAM pins whose slew at the slow corner is over ECO_MACRO_SLEW take a strong buffer beside
# their driver (flow/common/drive.tcl, macro_drive), and their changes are routed.
if {[info exists ::env(ECO_MACRO_SLEW)] && $::env(ECO_MACRO_SLEW) != ""} {
  source $::env(FLOW_DIR)/common/drive.tcl
  extract
  routed_edits_open
  set driven [macro_drive $::env(ECO_MACRO_PATTERN) $::env(ECO_MACRO_SLEW) $::env(ECO_MACRO_CELL)]
  if {[llength $driven] > 0} {
    utl::info FLW 981 "Macro drive: [llength $driven] nets; [routed_edits_close $::env(SLOW_RULES) $::env(ECO_TIME_LIMIT)]"
    clean_route $::env(ECO_DRC_REPORT)
  } else {
    global_route -end_incremental
    utl::info FLW 981 "Macro drive: no SRAM input over $::env(ECO_MACRO_SLEW) ns"
  }
}
# Later clocks for the registers that still miss setup by ECO_SKEW_MARGIN, within ECO_SKEW_MAX of the
# earliest register's clock (flow/common/useful_skew.tcl), on a fresh extraction; the changed clock nets
# are routed by the router's edit step. Meant for a few last endpoints: a routed database that took 118
# such cells at once did not route clean (partition run 28's record).
if {[info exists ::env(ECO_SKEW_MAX)] && $::env(ECO_SKEW_MAX) != ""} {
  source $::env(FLOW_DIR)/common/useful_skew.tcl
  extract
  planned_bound
  set latest [expr {[register_clock_arrival $::env(ECO_SKEW_CLOCK) min] + $::env(ECO_SKEW_MAX)}]
  routed_edits_open
  set chosen [late_clocks $::env(ECO_SKEW_MARGIN) $::env(ECO_SKEW_CELLS) $latest $::env(ECO_HOLD_MARGIN) \
    $::env(ECO_SKEW_FAST_SHARE) $::env(ECO_SKEW_COUNT)]
  if {[llength $chosen] > 0} {
    utl::info FLW 974 "Late clocks: [llength $chosen]; [routed_edits_close $::env(SLOW_RULES) $::env(ECO_TIME_LIMIT)]"
    clean_route $::env(ECO_DRC_REPORT)
  } else {
    global_route -end_incremental
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
drt::check_drc -output_file $::env(ECO_DRC_REPORT)

extract
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(ECO_DB_OUT)
