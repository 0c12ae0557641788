# PLANNED USEFUL SKEW
# Each line of USEFUL_SKEW_LIST (made by make useful-skew-list, flow/common/skew_choice.tcl) names a
# register or SRAM and the clock buffer or delay cell that goes before its clock pin, once the tree
# stands and before timing repair. Lines of another form, such as the list's heading, are passed over.
# USEFUL_SKEW_MAX then bounds the planned cells on a trial global route (flow/common/clock_balance.tcl).
source $::env(FLOW_DIR)/common/useful_skew.tcl
set stream [open $::env(USEFUL_SKEW_LIST)]
set count 0
foreach line [split [read $stream] "\n"] {
  if {[llength $line] != 2} { continue }
  lassign $line name master
  set cell [get_cells -quiet $name]
  if {$cell == ""} { utl::warn FLW 967 "useful skew: no cell $name"; continue }
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend pins $pin }
    }
  }
  if {[llength $pins] != 1} { utl::warn FLW 967 "useful skew: $name has [llength $pins] clocked pins"; continue }
  insert_buffer -buffer_cell $master -load_pins $pins -buffer_name skew_delay -net_name skew_clock
  incr count
}
close $stream
utl::info FLW 968 "Useful skew: $count clock pins delayed"
detailed_placement
estimate_parasitics -placement
