# TIMING REPAIR ON THE ROUTED DATABASE
# laypnr's repair_routed_timing: rounds of repair (setup, hold, slew and capacitance), routing of the
# changed nets and extraction with the given rules, each round taken back if it does not gain or if
# its routing leaves violations. The flow's scripts call this procedure only. At high effort it adds
# -more_rounds (second tries, faster layers for late long nets, rounds of a few cells) and -all_gains
# (a round is routed for any gain, and late nets that go round are shortened at the end).
proc routed_repair {rules rounds setup_margin hold_margin time_limit {effort normal}} {
  extract_parasitics -for_timing -ext_model_file $rules
  set more [expr {$effort == "high" ? {-more_rounds -all_gains} : {}}]
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin {*}$more \
    -extract_args [list -ext_model_file $rules] -route_args [list -droute_time_limit $time_limit]
}

# EDITS OF A ROUTED DATABASE
# laypnr's follow_edits: opened before cells are added by hand, it then places the cells that changed
# and routes the nets that changed, globally and in detail, and extracts with the given rules; the
# incremental global routing that it opened is closed after it. Returns its dict of overflow, edges,
# violations and slacks.
proc routed_edits_open {} {
  follow_edits
}
proc routed_edits_close {rules time_limit} {
  set result [follow_edits -detailed -route_args [list -droute_time_limit $time_limit] \
    -extract_args [list -ext_model_file $rules]]
  global_route -end_incremental
  return $result
}
