# STEPS AFTER THE TREE
# The common steps (constraints with the tree built, port cells, SRAM clocks, timing repair), then
# the clock nets over the kit's fanout limit are split while the layout is still only placed, and the
# repair runs again. The SRAM-clock step takes an SRAM's clock from a net further up the tree, which may
# already drive nearly the limit: in top run 24 two level-3 nets then drove 9 and 11 pins. Split only
# after the routed repair, as in top runs 24 and 25, the new buffers delayed whole subtrees behind the
# repair's back (0.12 and 0.35 ns of setup); here the repair that follows sees them. The ECO keeps its
# own split for what its repair moves.
source $::env(FLOW_DIR)/common/post_cts.tcl
source $::env(FLOW_DIR)/common/clock_fanout.tcl

# Splits each net of clock_nets_over as split_clock_fanout does, but keeps the SRAM clock pins on the net
# and moves the other loads farthest from the driver first, so that an SRAM keeps the clock that the
# SRAM-clock step chose for it. With the SRAMs moved behind the split buffer, a CI trial's top layout had
# engine 3's upper store clocked 0.18 ns later than that step had planned, and read hold at -0.139 ns
# into its write data from its own read register at the route check. Returns the new buffers.
proc split_keeping_srams {over limit buffer} {
  set added {}
  set rest {}
  foreach entry $over {
    lassign $entry net driver loads
    lassign [iterm_xy $driver] dx dy
    set srams {}
    set others {}
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend srams $iterm
      } else {
        lassign [iterm_xy $iterm] x y
        lappend others [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]]
      }
    }
    set kept [expr {$limit - 1 - [llength $srams]}]
    set moved [lmap pair [lrange [lsort -integer -index 1 $others] [expr {max($kept, 0)}] end] {lindex $pair 0}]
    if {[llength $srams] == 0 || $kept < 0 || [llength $moved] > $limit} {
      lappend rest $entry
      continue
    }
    set pins [lmap iterm $moved {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set master [[[$driver getInst] getMaster] getName]
    if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
      set master $buffer
    }
    lappend added [insert_buffer -buffer_cell $master -load_pins $pins -buffer_name clock_split \
      -net_name clock_split]
    utl::info FLW 965 "[$net getName]: [llength $loads] loads, [llength $moved] of them moved to a buffer ($master), its [llength $srams] SRAM clock pins kept"
  }
  if {[llength $rest] > 0} {
    lappend added {*}[split_clock_fanout $rest $limit $buffer]
  }
  return $added
}

set over [clock_nets_over $::env(CLOCK_FANOUT_LIMIT)]
utl::info FLW 967 "Clock nets over the fanout limit after the tree: [llength $over]"
if {[llength $over] > 0} {
  set added [split_keeping_srams $over $::env(CLOCK_FANOUT_LIMIT) sg13g2_buf_8]

  # A split buffer that drives SRAM clock pins takes the trunk's cell. The split copies its driver's
  # cell, and in top run 36 a buf_4 drove two SRAMs over 199 fF at 0.44 ns of slew, so that their
  # clocks came 0.50 ns later and lost their lead over the read registers (setup -0.032 ns).
  foreach inst $added {
    set drives_sram 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_sram 1
      }
    }
    if {$drives_sram} {
      replace_cell [$inst getName] $::env(TRUNK_BUFFER_CELL)
      utl::info FLW 969 "[$inst getName]: drives SRAM clock pins, takes $::env(TRUNK_BUFFER_CELL)"
    }
  }
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
}

# The block's core clock spread is then narrowed on a trial route (flow/padma_hdb/clock_spread.tcl), on
# the tree as split, and the repair runs again.
source $::env(FLOW_DIR)/padma_hdb/clock_spread.tcl
if {[balance_clock_spread] > 0} {
  repair_timing_helper
  detailed_placement
}
