set out $::env(TIMING_OUT)
file mkdir $out
set units 1e9

proc write_rows {file header rows} {
  set channel [open $file w]
  puts $channel [join $header "\t"]
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
}

# Worst of rise and fall, or NA where the pin has no arrival
proc worst_property {pin names pick} {
  set values {}
  foreach name $names {
    set value [get_property $pin $name]
    if {[string is double -strict $value] && abs($value) < 1e29} {
      lappend values $value
    }
  }
  if {$values eq ""} {
    return NA
  }
  return [format %.4f [tcl::mathfunc::$pick {*}$values]]
}

# LIBRARIES AND NETLISTS
set channel [open $out/libraries.txt w]
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
  puts $channel $lib
}
close $channel
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# PARASITICS
# At the top every copy of the partition takes the partition's own parasitics.
read_spef $::env(TIMING_SPEF)
foreach instance $::env(TIMING_BLOCK_INSTANCES) {
  read_spef -path $instance $::env(TIMING_BLOCK_SPEF)
}

# CONSTRAINTS
# The clocks are propagated through the trees, and the port budgets count from the mean arrival.
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# SUMMARY
set summary [open $out/summary.txt w]
foreach {label command} {
  setup_wns {report_worst_slack -max -digits 4}
  setup_tns {report_tns -max -digits 4}
  hold_wns {report_worst_slack -min -digits 4}
  hold_tns {report_tns -min -digits 4}
} {
  with_output_to_variable text $command
  puts $summary "$label [string trim $text]"
}
close $summary

# VIOLATING ENDPOINTS
set rows {}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    lappend rows [list $check [get_full_name [$end pin]] [get_full_name [$end startpoint]] \
      [format %.4f [expr {[$end slack] * $units}]] [$end path_group_name]]
  }
}
write_rows $out/violators.tsv {check endpoint startpoint slack_ns group} $rows

# WORST PATHS
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
set channel [open $out/paths.txt w]
puts $channel $text
close $channel

# CLOCK TREE, CROSSINGS AND CLOCK SLEW
foreach script $::env(TIMING_EXTRA_SCRIPTS) {
  source $script
}

# The checks take a session without this marker as failed.
set channel [open $out/done w]
puts $channel "session complete"
close $channel
