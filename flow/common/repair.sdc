# The flow repairs timing on the functional constraints with scan_en left free. The paths from each
# flop to the next one's scan input are then timed too and get their hold repair, which the shift
# mode needs.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
