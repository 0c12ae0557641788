# SCAN CHAINS
# Chains are stitched by location once global placement has spread the scan flops. The flops are
# ordered along columns of SCAN_COLUMN_WIDTH, up one column and down the next, from the side given
# by SCAN_START_SIDE, and cut into SCAN_CHAINS chains of equal length. At the top level, chain k
# first passes chain k mod 2 of partition k/2. A lockup latch sits wherever a chain steps from one
# clock to another, and every chain starts and ends on the clock with the most flops, as the
# constraints expect.
source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# ELEMENTS
# An element is a flop or a partition chain: instance, scan input, scan output, clock, place.
proc element {inst scan_input scan_output clock_pin} {
  set clock_iterm [$inst findITerm $clock_pin]
  lassign [inst_centre $inst] x y
  return [dict create inst $inst input $scan_input output $scan_output clock [clock_root $clock_iterm] \
    clock_net [$clock_iterm getNet] x $x y $y]
}

set flops {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_sdf* [$master getName]]} {
    lappend flops [element $inst SCD Q CLK]
  } elseif {[$master isBlock] && [$master findMTerm {scan_in[0]}] != "NULL"} {
    lappend partitions $inst
  }
}

set partition_chains {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  for {set bit 0} {[$inst findITerm "scan_in\[$bit\]"] != "NULL"} {incr bit} {
    lappend partition_chains [element $inst "scan_in\[$bit\]" "scan_out\[$bit\]" core_clk]
  }
}
if {[llength $partition_chains] > 0 && [llength $partition_chains] != $chain_count} {
  utl::error FLW 915 "[llength $partition_chains] partition chains for $chain_count chains"
}

# Main clock, the one with the most flops
set per_clock [dict create]
foreach flop $flops {
  dict incr per_clock [dict get $flop clock]
}
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $per_clock] 0]

# SYNCHRONIZERS
# Each synchronizer's first stage is followed at once by its second stage, so that the first stage
# feeds nothing else and no chain ends on it.
proc second_stage {name} {
  set first [string last stage1_q $name]
  if {$first < 0} {
    return {}
  }
  return [string replace $name $first [expr {$first + 7}] stage2_q]
}

set by_name [dict create]
foreach flop $flops {
  dict set by_name [[dict get $flop inst] getName] $flop
}
set second_stages [dict create]
foreach flop $flops {
  set partner [second_stage [[dict get $flop inst] getName]]
  if {$partner != {}} {
    if {![dict exists $by_name $partner]} {
      utl::error FLW 916 "[[dict get $flop inst] getName] has no second stage $partner"
    }
    dict set second_stages $partner [dict get $by_name $partner]
  }
}

set units {}
foreach flop $flops {
  set name [[dict get $flop inst] getName]
  set partner [second_stage $name]
  if {[dict exists $second_stages $name]} {
    continue
  } elseif {$partner != {}} {
    lappend units [list $flop [dict get $second_stages $partner]]
  } else {
    lappend units [list $flop]
  }
}

# ORDER
# Items {x y payload} sorted up one column and down the next, from the chosen side. lsort is stable,
# so the second sort keeps the order within each column.
proc column_order {items} {
  set core [[ord::get_db_block] getCoreArea]
  set width $::env(SCAN_COLUMN_WIDTH)
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    if {$::env(SCAN_START_SIDE) == "west"} {
      set column [expr {int(($x - [unit_in_micron [$core xMin]]) / $width)}]
    } else {
      set column [expr {int(([unit_in_micron [$core xMax]] - $x) / $width)}]
    }
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $payload]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

set ordered [column_order [lmap unit $units {
  list [dict get [lindex $unit 0] x] [dict get [lindex $unit 0] y] $unit
}]]

# SHARES
# Equal numbers of flops in each chain. A synchronizer pair stays whole.
set total [llength $flops]
set shares {}
set share {}
set taken 0
foreach unit $ordered {
  lappend share $unit
  incr taken [llength $unit]
  if {[llength $shares] < $chain_count - 1 && $taken >= ([llength $shares] + 1) * $total / double($chain_count)} {
    lappend shares $share
    set share {}
  }
}
lappend shares $share

# Flops of other clocks are gathered into one run per clock, where the first of them was met, but
# never at either end of the chain.
proc group_clocks {share main_clock} {
  set main {}
  set run_place [dict create]
  set run_units [dict create]
  foreach unit $share {
    set clock [dict get [lindex $unit 0] clock]
    if {$clock == $main_clock} {
      lappend main $unit
    } else {
      if {![dict exists $run_place $clock]} {
        dict set run_place $clock [llength $main]
      }
      dict lappend run_units $clock $unit
    }
  }
  if {[dict size $run_place] > 0 && [llength $main] < 2} {
    utl::error FLW 917 "a chain has fewer than two $main_clock flops to start and end on"
  }
  set last [expr {[llength $main] - 1}]
  set grouped {}
  for {set index 0} {$index <= $last} {incr index} {
    dict for {clock place} $run_place {
      if {max(1, min($place, $last)) == $index} {
        lappend grouped {*}[dict get $run_units $clock]
      }
    }
    lappend grouped [lindex $main $index]
  }
  return [concat {*}$grouped]
}

# STITCHING
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [new_net "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    $iterm disconnect
    remove_dead_net $old
  }
  $iterm connect $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_near $inst $x $y
  return $inst
}

# Port point moved into the core, where the port's buffer goes
proc port_point {name} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  return [list [unit_in_micron $x] [unit_in_micron $y]]
}

set chain_path [file join [file dirname $::env(RESULTS_DIR)] scan_chains.tsv]
set chain_file [open $chain_path w]
puts $chain_file "chain\tposition\tkind\tinstance\tscan_input\tclock"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [group_clocks [lindex $shares $chain] $main_clock]
  if {[llength $partition_chains] > 0} {
    set elements [linsert $elements 0 [lindex $partition_chains $chain]]
  }
  if {[dict get [lindex $elements 0] clock] != $main_clock || [dict get [lindex $elements end] clock] != $main_clock} {
    utl::error FLW 918 "chain $chain does not start and end on $main_clock"
  }

  # Scan input through a buffer at the port
  lassign [port_point "scan_in\[$chain\]"] x y
  set buffer [new_cell sg13g2_buf_2 scan_in_buffer_$chain $x $y]
  [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  set previous [new_net scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous
  set previous_clock $main_clock
  set previous_clock_net "NULL"

  set position 0
  set lockups 0
  set flop_count 0
  foreach element $elements {
    set inst [dict get $element inst]
    set clock [dict get $element clock]

    # Lockup latch, open while the launching clock is low, so the next clock's flop takes the
    # bit half a cycle later than it would from the launching flop.
    if {$clock != $previous_clock} {
      set name scan_lockup_${chain}_$lockups
      set latch [new_cell sg13g2_dllrq_1 $name [dict get $element x] [dict get $element y]]
      set tie [new_cell sg13g2_tiehi ${name}_tie [dict get $element x] [dict get $element y]]
      set reset [new_net ${name}_reset]
      [$tie findITerm L_HI] connect $reset
      [$latch findITerm RESET_B] connect $reset
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock_net
      set previous [new_net ${name}_q]
      [$latch findITerm Q] connect $previous
      puts $chain_file "$chain\t$position\tlockup\t$name\tD\t$previous_clock"
      incr position
      incr lockups
    }

    connect_input $inst [dict get $element input] $previous
    if {[[$inst getMaster] isBlock]} {
      set kind partition
    } else {
      set kind flop
      incr flop_count
    }
    puts $chain_file "$chain\t$position\t$kind\t[$inst getName]\t[dict get $element input]\t$clock"
    incr position
    set previous [output_net $inst [dict get $element output]]
    set previous_clock $clock
    set previous_clock_net [dict get $element clock_net]
  }

  # Scan output through a buffer at the port, in place of the tie that the RTL left there
  lassign [port_point "scan_out\[$chain\]"] x y
  set buffer [new_cell sg13g2_buf_2 scan_out_buffer_$chain $x $y]
  [$buffer findITerm A] connect $previous
  set buffered [new_net scan_out_buffered_$chain]
  [$buffer findITerm X] connect $buffered
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old != "NULL"} {
    $port disconnect
    remove_dead_net $old
  }
  $port connect $buffered

  utl::info FLW 919 "Scan chain $chain: $flop_count flops, $lockups lockup latches"
}
close $chain_file

# SCAN ENABLE TREE
# scan_en reaches every scan flop and partition through a tree of buffers with eight loads each,
# grouped in chain order so that each buffer serves neighbours, and one buffer at the port. Any
# tree that placement has built on the net before is removed first.
set loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend loads [$inst findITerm SCE]
  } elseif {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] != "NULL"} {
    lappend loads [$inst findITerm scan_en]
  }
}
# Nets by name, since removing one can remove others behind its buffer
set old_nets [dict create]
foreach iterm $loads {
  dict set old_nets [[$iterm getNet] getName] 1
  $iterm disconnect
}
foreach name [dict keys $old_nets] {
  remove_dead_net [$block findNet $name]
}

set level 0
while {[llength $loads] > 1} {
  set ordered [column_order [lmap iterm $loads {
    list {*}[inst_centre [$iterm getInst]] $iterm
  }]]
  set loads {}
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lrange $ordered $first [expr {$first + 7}]]
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [inst_centre [$iterm getInst]] load_x load_y
      set x [expr {$x + $load_x / [llength $group]}]
      set y [expr {$y + $load_y / [llength $group]}]
    }
    set name scan_enable_buffer_${level}_[expr {$first / 8}]
    set buffer [new_cell sg13g2_buf_4 $name $x $y]
    set net [new_net ${name}_out]
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    lappend loads [$buffer findITerm A]
  }
  incr level
}
place_near [[lindex $loads 0] getInst] {*}[port_point scan_en]
[lindex $loads 0] connect [port_net scan_en]
utl::info FLW 920 "Scan enable tree: $level levels of buffers"

# New cells get their supply pins only from the global connections.
global_connect
