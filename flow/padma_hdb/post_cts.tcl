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

# Before the split, a net over the limit that drives SRAM clock pins hands them to a copy of its driver
# beside it, on the driver's own input net where that stays under the limit, so that the SRAMs keep the
# clock that the SRAM-clock step chose for them and the other loads keep theirs. The split moves the
# loads farthest from the driver, which after the SRAM-clock step are the SRAMs: on a CI trial's top
# layout engine 3's upper store then took its clock 0.18 ns later through the split buffer, and the
# route check read hold at -0.139 ns into its write data from its own read register. Keeping the SRAMs
# on the net and moving the other loads behind the split buffer instead made the block's latest register
# 0.25 ns later on the clock spread step's trial route. Returns the nets still over the limit.
proc copy_sram_drivers {over limit} {
  set block [ord::get_db_block]
  set rest {}
  set count 0
  foreach entry $over {
    lassign $entry net driver loads
    set srams [lmap iterm $loads {if {![[[$iterm getInst] getMaster] isBlock]} continue; set iterm}]
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set input [$iterm getNet]
      }
    }
    set input_loads [llength [lmap iterm [expr {$input == "NULL" ? {} : [$input getITerms]}] {if {![$iterm isInputSignal]} continue; set iterm}]]
    if {[llength $srams] == 0 || $input == "NULL" || $input_loads >= $limit || [$input isDoNotTouch]} {
      lappend rest $entry
      continue
    }
    incr count
    set copy [odb::dbInst_create $block $master "[$inst getName]_sram_copy$count"]
    set copy_net [odb::dbNet_create $block "[$net getName]_sram_copy$count"]
    $copy_net setSigType CLOCK
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        [$copy findITerm [$mterm getName]] connect $input
      } elseif {[$mterm getIoType] == "OUTPUT"} {
        [$copy findITerm [$mterm getName]] connect $copy_net
      }
    }
    foreach iterm $srams {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    utl::info FLW 968 "[$net getName]: [llength $loads] loads, its [llength $srams] SRAM clock pins moved to a copy of [$inst getName] ([$master getName])"
    if {[llength $loads] - [llength $srams] > $limit} {
      lappend rest [list $net $driver [lmap iterm $loads {if {$iterm in $srams} continue; set iterm}]]
    }
  }
  if {$count > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  return $rest
}

set over [clock_nets_over $::env(CLOCK_FANOUT_LIMIT)]
utl::info FLW 967 "Clock nets over the fanout limit after the tree: [llength $over]"
set copied [expr {[llength $over] - [llength [set over [copy_sram_drivers $over $::env(CLOCK_FANOUT_LIMIT)]]]}]
if {$copied > 0 && [llength $over] == 0} {
  repair_timing_helper
  detailed_placement
}
if {[llength $over] > 0} {
  set added [split_clock_fanout $over $::env(CLOCK_FANOUT_LIMIT) sg13g2_buf_8]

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
