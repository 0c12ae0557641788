# Insertion of the partition's own core clock tree, from its pin to the clock pins of its registers
# and SRAMs. The top level balances its trunk against the mean of the registers.
foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
read_db $::env(LATENCY_DB)
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {[info exists ::env(LATENCY_SPEF)] && $::env(LATENCY_SPEF) != ""} {
  read_spef $::env(LATENCY_SPEF)
  set parasitics "extracted ([file tail $::env(LATENCY_SPEF)])"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Arrivals count from the pin itself, so the constraints' driver at the port drops out and only its
# slew stays.
set clock_name $::env(LATENCY_CLOCK)
set pin_arrival [get_property [get_ports $clock_name] arrival_max_rise]

# all_registers ignores case analysis, so registers that the clock reaches only through the test
# input of a clock multiplexer are left out by the clocks at their pins.
set clock [get_clocks $clock_name]
set groups [dict create registers {} srams {}]
foreach pin [all_registers -clock_pins -clock $clock_name] {
  if {$clock ni [get_property $pin clocks]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    utl::error FLW 940 "no $clock_name arrival at [get_full_name $pin]"
  }
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    dict lappend groups srams [expr {$arrival - $pin_arrival}]
  } else {
    dict lappend groups registers [expr {$arrival - $pin_arrival}]
  }
}
if {[llength [dict get $groups registers]] == 0} {
  utl::error FLW 941 "no register clock pins on $clock_name"
}
dict set groups all [concat [dict get $groups registers] [dict get $groups srams]]

set report [open $::env(LATENCY_REPORT) w]
puts $report "# $clock_name insertion in ns from the pin, late arrivals, wires $parasitics"
puts $report "# sinks count min mean max"
dict for {name arrivals} $groups {
  if {[llength $arrivals] == 0} {
    continue
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set line [format "%s %d %.3f %.3f %.3f" $name [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
  puts $report $line
  utl::info FLW 942 "$clock_name insertion: $line"
}
close $report
