# CLOCK BALANCE ON A TRIAL ROUTE
# The planned cells' bound (USEFUL_SKEW_MAX) and the clock gates' delays (CLOCK_GATE_SKEW) are chosen on
# a trial global route of the tree, in a session of its own (flow/common/clock_trial.tcl), and made
# here: a smaller planned cell, a planned cell taken out, or a cell at a clock gate's output.
set trial_db $::env(OBJECTS_DIR)/clock_trial.odb
set trial_changes $::env(OBJECTS_DIR)/clock_trial.txt
set trial_log $::env(LOG_DIR)/4_1_clock_trial.log
write_db $trial_db
set ::env(CLOCK_TRIAL_DB) $trial_db
set ::env(CLOCK_TRIAL_CHANGES) $trial_changes
if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
      $::env(FLOW_DIR)/common/clock_trial.tcl > $trial_log 2>@1} message]} {
  utl::error FLW 974 "the trial route of the tree failed ($trial_log): $message"
}
set stream [open $trial_log]
foreach line [split [read $stream] "\n"] {
  if {[regexp {FLW-09(6[3-6]|7[0-3])} $line]} {
    puts $line
  }
}
close $stream

source $::env(FLOW_DIR)/common/useful_skew.tcl
set stream [open $trial_changes]
set smaller 0
set removed 0
set gates 0
foreach line [split [read $stream] "\n"] {
  if {$line == ""} {
    continue
  }
  lassign [split $line "\t"] kind name master
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$kind == "remove"} {
    remove_planned $name
    incr removed
  } elseif {$kind == "cell"} {
    replace_cell [get_cells $name] $cell
    incr smaller
  } elseif {$kind == "gate"} {
    insert_buffer -buffer_cell $master -net [get_nets $name] -buffer_name gate_delay -net_name gate_clock
    incr gates
  } else {
    utl::error FLW 975 "clock balance: line not understood: $line"
  }
}
close $stream
utl::info FLW 976 "Clock balance: $smaller planned cells made smaller, $removed taken out, $gates clock gates delayed"
detailed_placement
estimate_parasitics -placement
