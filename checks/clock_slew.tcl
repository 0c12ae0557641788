# Sourced by flat_timing.tcl, which gives $out and the procs write_rows and worst_property.
set rows {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set clocks [join [lmap clock [get_property $pin clocks] { get_full_name $clock }] ,]
  lappend rows [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
    [get_property $pin direction] $clocks [worst_property $pin {slew_max_rise slew_max_fall} max]]
}
write_rows $out/clock_slew.tsv {pin cell direction clocks slew_ns} $rows
