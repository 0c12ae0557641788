# Sourced by flat_timing.tcl, which gives $out and the procs write_rows and worst_property.
set rows {}
foreach cell [get_cells -hierarchical $::env(TIMING_SYNC_PATTERN)] {
  set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set capture_pin ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set capture_pin $pin
    }
  }
  # Tie cells can be named after the flop that they serve.
  if {$data_pin eq "" || $capture_pin eq ""} {
    continue
  }
  set capture_clocks [join [lmap clock [get_property $capture_pin clocks] { get_full_name $clock }] ,]

  # The launching flop is the start of the longest path to D.
  set source NA
  set source_clocks NA
  set source_late NA
  set end [lindex [find_timing_paths -to $data_pin -path_delay max] 0]
  if {$end ne ""} {
    set start [$end startpoint]
    set source [get_full_name $start]
    if {![get_property $start is_port]} {
      foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          set source_clocks [join [lmap clock [get_property $pin clocks] { get_full_name $clock }] ,]
          set source_late [worst_property $pin {arrival_max_rise} max]
        }
      }
    }
  }

  lappend rows [list [get_full_name $data_pin] $capture_clocks \
    [worst_property $capture_pin {arrival_max_rise} max] \
    [worst_property $data_pin {arrival_max_rise arrival_max_fall} max] \
    [worst_property $data_pin {arrival_min_rise arrival_min_fall} min] \
    $source $source_clocks $source_late]
}
write_rows $out/synchronizers.tsv \
  {data_pin capture_clocks capture_late_ns data_late_ns data_early_ns source_pin source_clocks source_late_ns} $rows
