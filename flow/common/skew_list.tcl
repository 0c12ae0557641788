# PLANNED USEFUL SKEW
# Each line of USEFUL_SKEW_LIST (made by make useful-skew-list, flow/common/skew_choice.tcl) names a
# register or SRAM and the clock buffer or delay cell that goes before its clock pin, once the tree
# stands and before timing repair. Lines of another form, such as the list's heading, are passed over.
# With USEFUL_SKEW_MAX and USEFUL_SKEW_CELLS (name delay ...), a register's clock stays within that
# bound of the earliest register's on this tree: where the planned cell takes it further, the next
# smaller listed cell takes its place, down to the smallest, which stays where even it is too slow.
source $::env(FLOW_DIR)/common/useful_skew.tcl
set bounded [expr {[info exists ::env(USEFUL_SKEW_MAX)] && $::env(USEFUL_SKEW_MAX) != ""}]
set stream [open $::env(USEFUL_SKEW_LIST)]
set count 0
set delayed {}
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
  if {![is_block $cell]} { lappend delayed [list $name $master] }
}
close $stream
utl::info FLW 968 "Useful skew: $count clock pins delayed"
detailed_placement
estimate_parasitics -placement

# With every cell placed and its wires estimated, a register whose clock now comes later than the
# bound takes the next smaller listed cell, down to the smallest.
if {$bounded} {
  set skew_cells $::env(USEFUL_SKEW_CELLS)
  set earliest [register_clock_arrival core_clk min]
  set latest [expr {$earliest + $::env(USEFUL_SKEW_MAX)}]
  utl::info FLW 964 [format "Useful skew: earliest register clock at %.3f ns, planned cells up to %.3f ns" $earliest $latest]
  set smaller 0
  set past 0
  foreach entry $delayed {
    lassign $entry name planned
    set pins [clocked_pins [get_cells $name]]
    set inserted [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pins] -filter "direction == output"]]
    if {![string match skew_delay* [get_full_name $inserted]]} {
      utl::error FLW 966 "useful skew: the clock of $name does not come from its planned cell"
    }
    set master $planned
    while {[get_property $pins arrival_max_rise] > $latest} {
      if {![dict exists $skew_cells $master]} {
        utl::error FLW 966 "useful skew: $master of $name has no delay in USEFUL_SKEW_CELLS"
      }
      set current [dict get $skew_cells $master]
      set choice ""
      set choice_delay 0.0
      foreach {each delay} $skew_cells {
        if {$delay < $current && $delay > $choice_delay} {
          set choice $each
          set choice_delay $delay
        }
      }
      if {$choice == ""} { break }
      replace_cell $inserted [lindex [get_lib_cells */$choice] 0]
      set master $choice
    }
    set arrival [get_property $pins arrival_max_rise]
    if {$master != $planned} {
      utl::info FLW 965 [format "Useful skew: %s takes %s for %s, clock at %.3f ns" $name $master $planned $arrival]
      incr smaller
    }
    if {$arrival > $latest} {
      utl::info FLW 965 [format "Useful skew: %s stays at %.3f ns with %s, past the bound" $name $arrival $master]
      incr past
    }
  }
  utl::info FLW 963 "Useful skew: $smaller registers with a smaller cell than planned, $past past the bound"
  detailed_placement
  estimate_parasitics -placement
}
