# CLOCK NETS OVER THE FANOUT LIMIT
# The kit's fanout limit of 8 binds clock nets too. On top run 24 the SRAM-clock step after the tree
# took the engine stores' clocks from two level-3 nets that already drove 6 and 7 buffers, which then
# drove 9 and 11 pins; the router's repair at high effort may also move the clocks of late registers. Each such net keeps the loads nearest its driver; the farthest go to a buffer
# beside them (a copy of the driver where that is a buffer, else the given buffer), so that neither
# drives more than the limit.

# The clock nets whose driver has more loads than the limit: {net driver loads} each
proc clock_nets_over {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver == "" || [llength $loads] <= $limit} {
      continue
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[sta::is_clock $pin]} {
      lappend found [list $net $driver $loads]
    }
  }
  return $found
}

proc iterm_xy {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Splits each net of clock_nets_over; returns the new buffers.
proc split_clock_fanout {over limit buffer} {
  set added {}
  foreach entry $over {
    lassign $entry net driver loads
    lassign [iterm_xy $driver] dx dy
    set by_distance [lsort -integer -index 1 [lmap iterm $loads {
      lassign [iterm_xy $iterm] x y
      list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]
    }]]
    # The driver keeps limit - 1 loads and drives the new buffer, which takes the rest (up to the limit).
    set moved [lmap pair [lrange $by_distance [expr {$limit - 1}] end] {lindex $pair 0}]
    if {[llength $moved] > $limit} {
      utl::warn FLW 964 "[$net getName]: [llength $loads] loads, more than one buffer can take; left as is"
      continue
    }
    set pins [lmap iterm $moved {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set master [[[$driver getInst] getMaster] getName]
    if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
      set master $buffer
    }
    lappend added [insert_buffer -buffer_cell $master -load_pins $pins -buffer_name clock_split \
      -net_name clock_split]
    utl::info FLW 965 "[$net getName]: [llength $loads] loads, [llength $moved] of them moved to a buffer ($master)"
  }
  return $added
}
