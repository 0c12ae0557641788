# PARASITICS FOR THE STOCK FINAL REPORT
# The stock final report estimates parasitics from the global routes for its own figures, once the
# final database, DEF and netlist are written. On a layout with shorts that estimate stops the report
# (top run 16), and with it the GDS merge. A failed estimate is therefore reported as a warning and
# the report goes on; the shorts stand in the route check, and the final files carry their own
# extraction.
rename ::estimate_parasitics ::stock_estimate_parasitics
proc ::estimate_parasitics {args} {
  if {[catch {::stock_estimate_parasitics {*}$args} message]} {
    utl::warn FLW 961 "final report: the parasitics estimate failed ($message); its timing figures are left out"
  }
}
