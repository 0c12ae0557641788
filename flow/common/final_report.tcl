# PARASITICS FOR THE STOCK FINAL REPORT
# The stock final report extracts the layout with the platform's rules for its own figures, or
# estimates parasitics from the global routes where it has no rules, once the final database, DEF and
# netlist are written. On a layout with shorts either one stops the report, and with it the GDS merge:
# the estimate on top run 16, the extraction on the CI's partition layout of commit 0450862, whose
# ECO routing had left 11 shorts. So a failed estimate is reported as a warning and the report goes
# on, and a failed extraction is run again over the layout's faults, with a warning. The shorts stand
# in the route check, which counts the routed database's violations, and the final files carry their
# own extraction.
rename ::estimate_parasitics ::stock_estimate_parasitics
proc ::estimate_parasitics {args} {
  if {[catch {::stock_estimate_parasitics {*}$args} message]} {
    utl::warn FLW 961 "final report: the parasitics estimate failed ($message); its timing figures are left out"
  }
}

source $::env(PNR_FAULTS)
rename ::extract_parasitics ::stock_extract_parasitics
proc ::extract_parasitics {args} {
  if {[catch {::stock_extract_parasitics {*}$args} message]} {
    utl::warn FLW 946 "final report: extraction stopped ($message); extracted again over the layout's faults, for the report's own figures"
    ::stock_extract_parasitics {*}$args {*}[extract_fault_options]
  }
}
