# Sourced by flat_timing.tcl, which gives $out and the procs write_rows and worst_property.
set srams {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] in $::env(TIMING_SRAM_CELLS)} {
    lappend srams $cell
  }
}

# REGISTERS
# Edge-triggered flops only. SRAMs, clock gates and lockup latches are no sinks of the tree.
set rows {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {$clocks eq "" || [get_property $cell ref_name] in $::env(TIMING_SRAM_CELLS)} {
    continue
  }
  lappend rows [list [get_full_name $pin] [get_property $cell ref_name] [join $clocks ,] \
    [worst_property $pin {arrival_max_rise} max] [worst_property $pin {arrival_min_rise} min]]
}
write_rows $out/clock_pins.tsv {pin cell clocks late_ns early_ns} $rows

# SRAM READ REGISTERS
proc clock_inputs {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Each SRAM output is followed forward through buffers and inverters to the flops that take it.
proc read_registers {pins depth} {
  set found {}
  foreach pin $pins {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[clock_inputs $cell] ne ""} {
        lappend found $cell
      } elseif {$depth > 0 && [llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
        lappend found {*}[read_registers [get_pins -of_objects $cell -filter "direction == output"] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set rows {}
foreach sram $srams {
  set clock_pin [lindex [clock_inputs $sram] 0]
  if {$clock_pin eq ""} {
    lappend rows [list [get_full_name $sram] NA NA NA]
    continue
  }
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set register_pins {}
  foreach cell [read_registers $outputs 4] {
    foreach pin [clock_inputs $cell] {
      lappend register_pins [get_full_name $pin]
    }
  }
  set register_pins [lsort -unique $register_pins]
  lappend rows [list [get_full_name $clock_pin] [get_property $sram ref_name] \
    [worst_property $clock_pin {arrival_max_rise} max] [join $register_pins ,]]
}
write_rows $out/srams.tsv {pin cell late_ns read_register_clock_pins} $rows
