# TRIALS
# A layout step that can be taken back whole, wiring and parasitics included, with the router's own
# trial commands. The flow's scripts call these procedures only.
proc trial_begin {} {
  begin_trial
}

proc trial_keep {} {
  end_trial -keep
}

proc trial_undo {} {
  end_trial -undo
}
