# TIMING ECO ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold are repaired against extracted parasitics at both corners. Only
# the nets of new, resized or moved cells are routed again, and the rest of the routing stays.
source $::env(PNR_TRIALS)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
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

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc worst_setup {} {
  return [worst_slack -max]
}

# One round: repairs on the parasitics at hand, then every net that touches a cell that is new,
# resized or moved loses its wires and is routed again, and the result is extracted.
proc eco_round {} {
  set before [cell_places]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  check_placement

  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] == $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 941 "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental
  route_again $::env(ECO_DRC_REPORT)
  clean_route $::env(ECO_DRC_REPORT)
  extract
}

extract
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ROUNDS
# Nets that a round routes again can come out longer than global routing foresaw, where they must
# go round an SRAM: top run 14 read -0.35 ns after the first round's repairs and -4.10 ns once the
# new wires were extracted. So a further round repairs on the new extraction, as long as setup
# misses, and a round that leaves setup worse is taken back with its wires.
remove_fillers
set best [worst_setup]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  trial_begin
  eco_round
  set slack [worst_setup]
  utl::info FLW 942 [format "ECO round %d: setup %.3f ns, before it %.3f ns" $round $slack $best]
  if {$round > 1 && $slack < $best} {
    trial_undo
    utl::info FLW 943 "ECO round $round taken back"
    break
  }
  trial_keep
  set best $slack
  write_db [file rootname $::env(ECO_DB_OUT)].round$round.odb
  if {$slack >= 0} {
    break
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
drt::check_drc -output_file $::env(ECO_DRC_REPORT)

extract
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(ECO_DB_OUT)
