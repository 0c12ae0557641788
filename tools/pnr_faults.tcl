# EXTRACTION OVER FAULTS OF THE LAYOUT
# laypnr's extract_parasitics stops on a layout whose nets touch (RCX-0572 for each such net, then
# RCX-0577) unless it is given -allow_connection_faults, with which it extracts and only warns. The
# flow's scripts add these options where a rule check counts the faults in their place.
proc extract_fault_options {} {
  return {-allow_connection_faults}
}
