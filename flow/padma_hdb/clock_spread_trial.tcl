# TRIAL GLOBAL ROUTE OF THE CORE CLOCK SPREAD
# A session of its own, started by flow/padma_hdb/clock_spread.tcl on a copy of the database with the
# tree built. It routes the copy globally, reads the core clock's arrivals on those routes, tries its
# changes there, and writes them to CLOCK_SPREAD_CHANGES for the flow's session to make.
#
# A partition's registers come at its clock pin's arrival plus its insertion behind the pin, from the
# least to the most of its latency report. The top level's registers count if they take the core clock
# alone. The block's latest register sets the mark, and everything is brought to within CLOCK_SPREAD_AIM
# before it, in two steps:
# 1. Each trunk branch (a partition's, or a tap's with the top-level registers behind it) whose earliest
#    register comes earlier takes delay cells of TRUNK_DELAY_CELLS in front of its first cell, the slowest
#    first, as long as one brings the earliest no further than TRUNK_TOLERANCE past the aim and keeps the
#    latest no later than the mark.
# 2. Each clock gate whose registers still come earlier takes a cell of CLOCK_SPREAD_GATE_CELLS at its
#    output: the fastest cell that brings its earliest register to the aim, or else the slowest that keeps
#    its latest register no later than the mark.
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_SPREAD_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(FLOW_DIR)/common/useful_skew.tcl
source $::env(FLOW_DIR)/padma_hdb/clock_spread.tcl
lassign $::env(TRIAL_ROUTE_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

set block [ord::get_db_block]
set clock_name $::env(TRUNK_CLOCK_PORT)
set tolerance $::env(TRUNK_TOLERANCE)
set changes [open $::env(CLOCK_SPREAD_CHANGES) w]

proc routed_edit {script} {
  global_route -start_incremental
  uplevel 1 $script
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc is_pass_cell {inst} {
  set library_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$library_cell != "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])}]
}

proc is_gate {inst} {
  set library_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$library_cell != "" && [get_property $library_cell is_clock_gate]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock pins of the flip-flops (no latches, SRAMs or partitions) that take this clock alone
set ::edge_registers [dict create]
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![is_block $cell] && ![drives_clock $cell]
      && [lmap clock [get_property $pin clocks] {get_full_name $clock}] == [list $clock_name]} {
    dict set ::edge_registers [get_full_name $pin] 1
  }
}

# Clock pins of those flip-flops that a net reaches through buffers and inverters, and through clock
# gates where asked
proc registers_behind {net through_gates} {
  global clock_name
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach each $nets {
      foreach iterm [$each getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_pass_cell $inst] || ($through_gates && [is_gate $inst])} {
          set out [output_net $inst]
          if {$out != "NULL"} {
            lappend next $out
          }
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin != "" && [dict exists $::edge_registers [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The first cell of a trunk branch: up from the given input pin while each net has one load
proc branch_head {iterm} {
  set head "NULL"
  set net [$iterm getNet]
  while {$net != "NULL" && [input_count $net] == 1} {
    set driver [net_driver $net]
    if {$driver == "NULL" || [head_input $driver] == "NULL"} {
      break
    }
    set head $driver
    set net [[head_input $driver] getNet]
  }
  return $head
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# PARTITIONS' INSERTION
set least ""
set most ""
set latency_file [open $::env(PARTITION_CLOCK_LATENCY)]
foreach line [split [read $latency_file] "\n"] {
  if {[lindex $line 0] == "registers"} {
    set least [lindex $line 2]
    set most [lindex $line 4]
  }
}
close $latency_file
if {![string is double -strict $least] || ![string is double -strict $most]} {
  utl::error FLW 990 "clock spread: no register insertion in $::env(PARTITION_CLOCK_LATENCY)"
}

# TRUNK BRANCHES
# Each is {name kind input-pin registers}: a partition by its clock pin, a tap by its buffer's input.
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set iterm [$inst findITerm $clock_name]
  if {[[$inst getMaster] isBlock] && $iterm != "NULL"} {
    lappend branches [list $name partition $iterm {}]
  } elseif {[regexp "^${clock_name}_tap\[0-9\]+(_late)?_buffer\$" $name]} {
    set pins [registers_behind [output_net $inst] 1]
    if {[llength $pins] > 0} {
      lappend branches [list $name tap [head_input $inst] $pins]
    }
  }
}
if {[llength [lsearch -all -index 1 $branches partition]] == 0} {
  utl::error FLW 990 "clock spread: no partition pin of $clock_name"
}

proc branch_range {branch} {
  global least most
  lassign $branch name kind iterm pins
  if {$kind == "partition"} {
    set arrival [pin_arrival $iterm]
    return [list [expr {$arrival + $least}] [expr {$arrival + $most}]]
  }
  return [arrival_range $pins]
}

proc block_range {} {
  global branches
  set earliest 1e9
  set latest -1e9
  foreach branch $branches {
    lassign [branch_range $branch] lo hi
    set earliest [expr {min($earliest, $lo)}]
    set latest [expr {max($latest, $hi)}]
  }
  return [list $earliest $latest]
}

# 0. THE LATEST GATED BRANCHES
# While the block's latest register is behind a clock gate, the gate may take its clock through a new
# buffer of CLOCK_SPREAD_BUFFER beside the driver of a net further up its way from the tap, with the same
# polarity (past a buffer or two inverters) and fewer than CLOCK_FANOUT_LIMIT loads: the buffer drives the
# wire to the gate, so that the net above takes only its input. The nearest net whose buffer takes the block's latest register earlier is
# kept; a buffer or inverter left without loads leaves.
proc nets_above {net} {
  set found {}
  set inverted 0
  while 1 {
    set driver [net_driver $net]
    if {$driver == "NULL" || [$driver isDoNotTouch] || ![is_pass_cell $driver] || [head_input $driver] == "NULL"} {
      break
    }
    if {[get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    set net [[head_input $driver] getNet]
    if {!$inverted} {
      lappend found $net
    }
  }
  return $found
}

proc latest_gate {} {
  global gate_list
  set found "NULL"
  set found_latest -1e9
  foreach entry $gate_list {
    lassign $entry inst pins
    set latest [lindex [arrival_range $pins] 1]
    if {$latest > $found_latest} {
      set found $inst
      set found_latest $latest
    }
  }
  return [list $found $found_latest]
}

set gate_list {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [output_net $inst] != "NULL"} {
    set pins [registers_behind [output_net $inst] 0]
    if {[llength $pins] > 0} {
      lappend gate_list [list $inst $pins]
    }
  }
}
set rehomed 0
set tried {}
while 1 {
  lassign [block_range] earliest latest
  lassign [latest_gate] inst gate_latest
  if {$inst == "NULL" || $gate_latest < $latest || $inst in $tried} {
    break
  }
  lappend tried $inst
  set clock_iterm [head_input $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [sta::is_clock [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]} {
      set clock_iterm $iterm
    }
  }
  set home [$clock_iterm getNet]
  set kept "NULL"
  foreach net [nets_above $home] {
    if {[input_count $net] >= $::env(CLOCK_FANOUT_LIMIT)} {
      continue
    }
    set driver [net_driver $net]
    set cell_name "${clock_name}_spread_gate_[expr {$rehomed + 1}]"
    routed_edit {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_SPREAD_BUFFER)] $cell_name]
      set buffer_net [odb::dbNet_create $block ${cell_name}_net]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffer_net
      $clock_iterm disconnect
      $clock_iterm connect $buffer_net
      lassign [$driver getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    lassign [block_range] trial_earliest trial_latest
    utl::info FLW 989 [format "Clock spread: %s through a buffer on %s: block's registers from %.3f to %.3f ns" \
      [$inst getName] [$net getName] $trial_earliest $trial_latest]
    if {$trial_latest < $latest - $tolerance} {
      set kept $net
      break
    }
    routed_edit {
      $clock_iterm disconnect
      $clock_iterm connect $home
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
    }
  }
  if {$kept == "NULL"} {
    utl::info FLW 989 [format "Clock spread: %s, registers up to %.3f ns, keeps its clock" [$inst getName] $gate_latest]
    break
  }
  puts $changes [join [list rehome [$inst getName] [[$clock_iterm getMTerm] getName] [$kept getName] $::env(CLOCK_SPREAD_BUFFER) $cell_name] "\t"]
  incr rehomed
  lassign [block_range] earliest latest
  utl::info FLW 989 [format "Clock spread: %s takes its clock through %s on %s, block's latest register from %.3f to %.3f ns" \
    [$inst getName] $cell_name [$kept getName] $gate_latest $latest]
}

lassign [block_range] earliest mark
set aim [expr {$mark - $::env(CLOCK_SPREAD_AIM)}]
utl::info FLW 991 [format "Clock spread: block's registers from %.3f to %.3f ns (%.3f ns) on the trial route, aim from %.3f ns" \
  $earliest $mark [expr {$mark - $earliest}] $aim]

# 1. TRUNK BRANCHES
set lags 0
foreach branch $branches {
  lassign $branch name kind iterm pins
  lassign [branch_range $branch] before_lo before_hi
  if {$aim - $before_lo <= $tolerance} {
    continue
  }
  set head [branch_head $iterm]
  if {$head == "NULL"} {
    utl::error FLW 990 "clock spread: no first cell on the branch of $name"
  }
  set count 0
  foreach master $::env(TRUNK_DELAY_CELLS) {
    while {$aim - [lindex [branch_range $branch] 0] > $tolerance} {
      set cell_name "${clock_name}_spread_[string map {. _} $name]_[expr {$count + 1}]"
      routed_edit {
        set cell [add_lag $head $master $cell_name]
      }
      lassign [branch_range $branch] lo hi
      if {$lo > $aim + $tolerance || $hi > $mark} {
        routed_edit {
          remove_lag $cell $head
        }
        break
      }
      puts $changes [join [list lag [$head getName] $master $cell_name] "\t"]
      set head $cell
      incr count
    }
  }
  incr lags $count
  lassign [branch_range $branch] lo hi
  utl::info FLW 992 [format "Clock spread: %s, registers from %.3f to %.3f ns, with %d delay cells from %.3f to %.3f ns" \
    $name $before_lo $before_hi $count $lo $hi]
}

# 2. GATED BRANCHES
set gate_cells $::env(CLOCK_SPREAD_GATE_CELLS)
set gated 0
foreach entry $gate_list {
  lassign $entry inst pins
  lassign [arrival_range $pins] earliest latest
  if {$aim - $earliest <= $tolerance} {
    continue
  }
  set gate_net [output_net $inst]
  set net_name [$gate_net getName]
  set delay_cell ""
  set kept ""
  set kept_range {}
  foreach master $gate_cells {
    if {$delay_cell == ""} {
      routed_edit {
        set delay_cell [insert_buffer -buffer_cell $master -net [get_nets $net_name] -buffer_name spread_delay -net_name spread_clock]
      }
    } else {
      routed_edit {
        replace_cell [get_cells [$delay_cell getName]] [lindex [get_lib_cells */$master] 0]
      }
    }
    set trial [arrival_range $pins]
    if {[lindex $trial 1] > $mark} {
      break
    }
    set kept $master
    set kept_range $trial
    if {[lindex $trial 0] >= $aim - $tolerance} {
      break
    }
  }
  if {$kept == ""} {
    routed_edit {
      set delayed_net [output_net $delay_cell]
      foreach iterm [$delayed_net getITerms] {
        if {[$iterm getInst] != $delay_cell} {
          $iterm disconnect
          $iterm connect $gate_net
        }
      }
      odb::dbInst_destroy $delay_cell
      odb::dbNet_destroy $delayed_net
    }
    utl::info FLW 993 [format "Clock spread: %s, %d registers from %.3f to %.3f ns, no cell fits" [$inst getName] \
      [llength $pins] $earliest $latest]
    continue
  }
  if {[[$delay_cell getMaster] getName] != $kept} {
    routed_edit {
      replace_cell [get_cells [$delay_cell getName]] [lindex [get_lib_cells */$kept] 0]
    }
  }
  puts $changes [join [list gate $net_name $kept] "\t"]
  incr gated
  utl::info FLW 993 [format "Clock spread: %s, %d registers from %.3f to %.3f ns, with %s from %.3f to %.3f ns" \
    [$inst getName] [llength $pins] $earliest $latest $kept {*}$kept_range]
}
close $changes

lassign [block_range] earliest latest
utl::info FLW 990 [format "Clock spread: %d gates through a buffer, %d delay cells in trunk branches, %d at clock gates; block's registers from %.3f to %.3f ns (%.3f ns) on the trial route" \
  $rehomed $lags $gated $earliest $latest [expr {$latest - $earliest}]]
