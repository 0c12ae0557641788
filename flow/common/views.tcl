# Timing view of one corner, from the routed database and its parasitics. The session loads that corner
# alone, since with several corners loaded every view takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The constraints' port drivers would add their delay to every arc of the view, and the top level
# drives these pins with cells of its own, so this session reads the constraints without them.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(VIEW_SPEF)

# The constraints as read, for the hand-off, where the sign-off's helper procedures are not at hand
if {[info exists ::env(VIEW_SDC_OUT)] && $::env(VIEW_SDC_OUT) != ""} {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}

# Reset pins carry their recovery and removal checks into the view. The constraints only bound their
# assertion, which leaves them without a check in the view, so that the top's bound on a reset ended
# at no endpoint (top run 16). Here each one is timed as an input of every clock.
if {[info exists ::env(VIEW_RESETS)] && $::env(VIEW_RESETS) != ""} {
  set resets [get_ports $::env(VIEW_RESETS)]
  unset_path_exceptions -from $resets
  set add {}
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock {*}$add $resets
    set add -add_delay
  }
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
