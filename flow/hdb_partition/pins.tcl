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
# reset, timeslice, register and scan pins in the middle group. Each group lies within the height of
# one SRAM row, where the Metal5 band over the row belongs to the top level: the top's wires to the
# outer partition's pins then cross the inner partition straight along its band. With the groups spread
# over the whole edge, about half of each engine's pins faced a logic channel, and the top's wires to
# them jogged on TopMetal1 over the inner partition's lookup column, where top run 17's detailed routing
# left its violations.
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

# SRAM rows from the north edge down, as flow/hdb_partition/macros.tcl places them once the pins stand:
# pool, then banks 3 to 0, each SRAM_CHANNEL below the last.
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set heights {}
foreach pattern {RM_IHPSG13_1P_256x48_* RM_IHPSG13_1P_256x64_*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend heights [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    }
  }
}
if {[llength $heights] != [llength $groups]} {
  utl::error FLW 921 "[llength $heights] SRAM rows for [llength $groups] link pin groups"
}
set y $core_top
set pitch [expr {2 * 0.42}]
foreach group $groups height $heights {
  set top [expr {$y - $::env(LINK_PIN_INSET)}]
  set bottom [expr {$y - $height + $::env(LINK_PIN_INSET)}]
  if {[llength $group] * $pitch > $top - $bottom} {
    utl::error FLW 922 "[llength $group] link pins do not fit in [expr {$top - $bottom}] um of an SRAM row"
  }
  spread_pins $group right $bottom $top $::env(LINK_PIN_LAYER)
  set y [expr {$y - $height - $::env(SRAM_CHANNEL)}]
}
