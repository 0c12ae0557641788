read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
# The routed database's own rule check, where asked for: its count is the one that the route check
# reads, whichever step routed last.
if {[info exists ::env(LAYOUT_DRC)] && $::env(LAYOUT_DRC) ne ""} {
  drt::check_drc -output_file $::env(LAYOUT_DRC)
}
