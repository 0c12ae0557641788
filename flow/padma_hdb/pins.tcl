source $::env(FLOW_DIR)/padma_hdb/partitions.tcl
source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# LANES
# South edge, each pin right under the partition pin that it drives
foreach name [ports_matching {lane* rx_clk* rst_rx*}] {
  set target {}
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "hdb_partition"} {
      set target $iterm
    }
  }
  if {$target == {}} {
    utl::error FLW 903 "port $name reaches no partition pin"
  }
  set box [$target getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer $::env(LANE_PIN_LAYER) -location [list $x 0] -force_to_die_boundary
}

# SEEDS, APB AND TEST
# West and east edges, spread over the middle, where the Metal5 bands over the partitions lead inwards
set low [expr {$die_height * 0.2}]
set high [expr {$die_height * 0.8}]
spread_pins [ports_matching seed_*] left $low $high $::env(SIDE_PIN_LAYER)
spread_pins [ports_matching {apb_* pclk rst_apb_n test_mode scan_*}] right $low $high $::env(SIDE_PIN_LAYER)

# ROADS AND CORE
# North edge over the middle of the top logic, with the core clock and reset at the centre
set road_data [ports_matching road_data*]
set half [expr {[llength $road_data] / 2}]
set north [concat [lrange $road_data 0 [expr {$half - 1}]] [ports_matching road_valid] [list core_clk rst_core_n] \
  [ports_matching road_ready] [lrange $road_data $half end]]
set span [expr {[llength $north] * $::env(NORTH_PIN_PITCH)}]
spread_pins $north top [expr {($die_width - $span) / 2}] [expr {($die_width + $span) / 2}] $::env(NORTH_PIN_LAYER)
