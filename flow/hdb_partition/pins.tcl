source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set margin $::env(FLOORPLAN_MARGIN)

# LANE
# South edge, centred under the lane logic, with the clock and reset in the middle of the word
set lane_data [ports_matching lane_data*]
set half [expr {[llength $lane_data] / 2}]
set lane [concat [lrange $lane_data 0 [expr {$half - 1}]] \
  [ports_matching {lane_valid rx_clk rst_rx_n lane_mark}] [lrange $lane_data $half end]]
set lane_span [expr {[llength $lane] * $::env(LANE_PIN_PITCH)}]
spread_pins $lane bottom [expr {($die_width - $lane_span) / 2}] [expr {($die_width + $lane_span) / 2}] \
  $::env(LANE_PIN_LAYER)

# LINKS AND CORE
# Inner (east) edge on Metal3: one group per engine's request and result links, with the core clock,
# reset, timeslice, register and scan pins in the middle of the edge.
proc engine_link {engine} {
  set names {}
  foreach {bus width} {lkp_req_valid 1 lkp_req_credit 1 lkp_req_data 48 lkp_res_valid 1 lkp_res_data 64} {
    for {set bit [expr {$engine * $width}]} {$bit < ($engine + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

set core [ports_matching {partition_index* ts_* reg_* test_mode scan_*}]
set half [expr {[llength $core] / 2}]
set core [concat [lrange $core 0 [expr {$half - 1}]] [list core_clk rst_core_n] [lrange $core $half end]]

set engines [llength [ports_matching lkp_req_valid*]]
set groups {}
for {set engine 0} {$engine < $engines} {incr engine} {
  if {$engine == $engines / 2} {
    lappend groups $core
  }
  lappend groups [engine_link $engine]
}
spread_groups [lreverse $groups] right $margin [expr {$die_height - $margin}] $::env(LINK_PIN_LAYER)
