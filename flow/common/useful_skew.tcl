# USEFUL SKEW FROM A ROUTED LAYOUT
# Where a register's or an SRAM's data misses setup and its own paths onward have slack, its clock can
# come later. For each such register or SRAM, the worst first, a clock buffer or delay cell goes before
# its clock pin, sized to the smaller of what the miss asks for and what its onward paths leave; a
# register's clock also stays within the level's skew limit from its earliest register. Each cell is
# placed in the session so that the next choice sees it. The choices are written to a list, which the
# next layout applies once its tree stands (flow/common/skew_list.tcl).

# The clock pins of a cell that a clock reaches
proc clocked_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend pins $pin
    }
  }
  return $pins
}

# A hard macro (an SRAM)
proc is_block {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  return [expr {$inst != "NULL" && [[$inst getMaster] isBlock]}]
}

# A cell that passes a clock on: a clock gate or a clock multiplexer
proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Earliest or latest clock arrival among the registers that take the clock alone (SRAMs and clock gates
# left out). The flow's constraints leave test_mode free, so the rx registers take core_clk as well.
proc register_clock_arrival {clock extreme} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set clocks [lmap each [get_property $pin clocks] {get_full_name $each}]
    if {[is_block $cell] || [drives_clock $cell] || $clocks != [list $clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend found $arrival
    }
  }
  return [tcl::mathfunc::$extreme {*}$found]
}

# useful_skew: setup margin, cells with their delays at the slow corner (name delay ...), latest clock
# arrival that a register may take (ns). Returns {cell master} for each choice.
proc useful_skew {margin cells latest} {
  set chosen {}
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0]
  set seen [dict create]
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[drives_clock $cell]} {
      continue
    }
    set clock_pins [clocked_pins $cell]
    if {[llength $clock_pins] != 1} {
      continue
    }
    set need [expr {$margin - [get_property $path slack]}]
    set onward 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $onward} {
        set onward $slack
      }
    }
    set room [expr {$onward - $margin}]
    if {![is_block $cell]} {
      set room [expr {min($room, $latest - [get_property $clock_pins arrival_max_rise])}]
    }
    # The largest delay that the miss asks for and the room allows
    set choice ""
    set choice_delay 0.0
    foreach {master delay} $cells {
      if {$delay <= $room && $delay <= $need + 0.05 && $delay > $choice_delay} {
        set choice $master
        set choice_delay $delay
      }
    }
    if {$choice == ""} {
      continue
    }
    insert_buffer -buffer_cell $choice -load_pins $clock_pins -buffer_name skew_delay -net_name skew_clock
    lappend chosen [list $name $choice]
    utl::info FLW 960 [format "Useful skew: %s (slack %.3f ns, onward %.3f ns) takes %s" $name \
      [get_property $path slack] $onward $choice]
  }
  return $chosen
}

# LATE CLOCKS FOR THE LAST MISSES ON A ROUTED LAYOUT
# late_clocks: setup margin, cells with their delays at the slow corner (name delay ...), latest clock
# arrival that a register may take (ns), hold margin, the share of a cell's slow-corner delay that it keeps
# at the fast corner, the most registers to change. For each register that misses setup by the margin,
# the worst first, up to that count, whose onward
# paths, whose hold and the skew limit leave room: where its clock pin already has a planned cell
# (skew_delay*), that cell becomes the slowest one in the list that the room allows and the miss asks
# for; else a new cell goes before the pin, as above. Returns {register master} for each choice.
proc late_clocks {margin cells latest hold_margin fast_share count} {
  set chosen {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    if {[llength $chosen] >= $count} {
      break
    }
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    set name [get_full_name $cell]
    if {[dict exists $seen $name] || [is_block $cell] || [drives_clock $cell]} {
      continue
    }
    dict set seen $name 1
    set clock_pins [clocked_pins $cell]
    if {[llength $clock_pins] != 1} {
      continue
    }
    set need [expr {$margin - [get_property $path slack]}]
    set onward 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $onward} {
        set onward $slack
      }
    }
    set hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $hold} {
        set hold $slack
      }
    }
    set room [expr {min($onward - $margin, ($hold - $hold_margin) / $fast_share, \
      $latest - [get_property $clock_pins arrival_max_rise])}]
    # A planned cell before the clock pin already gives part of the delay.
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pins] -filter "direction == output"]
    set planned ""
    set planned_delay 0.0
    if {[llength $driver] == 1 && [string match skew_delay* [get_full_name [get_cells -of_objects $driver]]]} {
      set planned [get_cells -of_objects $driver]
      set master [get_property $planned ref_name]
      if {[dict exists $cells $master]} {
        set planned_delay [dict get $cells $master]
      } else {
        continue
      }
    }
    set choice ""
    set choice_delay 0.0
    foreach {master delay} $cells {
      set added [expr {$delay - $planned_delay}]
      if {$added > 0 && $added <= $room && $added <= $need + 0.05 && $added > $choice_delay} {
        set choice $master
        set choice_delay $added
      }
    }
    if {$choice == ""} {
      utl::info FLW 973 [format "Late clock: %s (slack %.3f ns): no cell fits its room (%.3f ns) and need (%.3f ns)" $name [get_property $path slack] $room $need]
      continue
    }
    if {$planned != ""} {
      replace_cell $planned [lindex [get_lib_cells */$choice] 0]
    } else {
      insert_buffer -buffer_cell $choice -load_pins $clock_pins -buffer_name skew_delay -net_name skew_clock
    }
    lappend chosen [list $name $choice]
    utl::info FLW 972 [format "Late clock: %s (slack %.3f ns, onward %.3f ns, hold %.3f ns) %s %s, %.3f ns later" \
      $name [get_property $path slack] $onward $hold [expr {$planned != "" ? "swaps its planned cell for" : "takes"}] \
      $choice $choice_delay]
  }
  return $chosen
}

# A planned cell leaves: the register's clock pin takes the cell's input net again.
proc remove_planned {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 982 "planned cell $inst_name not found"
  }
  set in_net "NULL"
  set out_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  if {$in_net == "NULL" || $out_net == "NULL"} {
    utl::error FLW 982 "planned cell $inst_name has no input or no output net"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] != $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# BOUND ON PLANNED CELLS AFTER ROUTING
# The trial route of the tree reads a planned branch's clock early where its routed wires go round an
# SRAM row: on partition run 47 it read lookup port 1's planned-delay registers 0.26 ns before the
# routed layout, against 0.10 ns for the earliest registers, and those registers ended 0.528 ns after
# the earliest, over the partition's skew limit of 0.5 ns. bound_planned: cells with their delays at
# the slow corner (name delay ...), latest clock arrival that a register may take (ns), clock. Each
# register of the clock whose clock pin is driven by a planned cell (skew_delay*) and comes later than
# the bound takes the next smaller cell of the list, down to the smallest; where even that is late,
# the cell leaves. Returns {register master} for each change, master "none" where the cell left.
proc bound_planned {cells latest clock} {
  set changes {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_block $cell] || [drives_clock $cell]
        || [lmap each [get_property $pin clocks] {get_full_name $each}] != [list $clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= $latest} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match skew_delay* [get_full_name [get_cells -of_objects $driver]]]} {
      utl::info FLW 978 [format "Planned bound: %s takes its clock at %.3f ns, past %.3f ns, without a planned cell" \
        [get_full_name $cell] $arrival $latest]
      continue
    }
    set planned [get_cells -of_objects $driver]
    set master [get_property $planned ref_name]
    set first $master
    while {[get_property $pin arrival_max_rise] > $latest} {
      if {![dict exists $cells $master]} {
        utl::error FLW 978 "planned bound: $master before [get_full_name $cell] has no delay in the list"
      }
      set current [dict get $cells $master]
      set choice ""
      set choice_delay 0.0
      foreach {each delay} $cells {
        if {$delay < $current && $delay > $choice_delay} {
          set choice $each
          set choice_delay $delay
        }
      }
      if {$choice == ""} {
        break
      }
      replace_cell $planned [lindex [get_lib_cells */$choice] 0]
      set master $choice
    }
    if {[get_property $pin arrival_max_rise] > $latest} {
      remove_planned [get_full_name $planned]
      lappend changes [list [get_full_name $cell] none]
      utl::info FLW 979 [format "Planned bound: %s drops its %s, clock at %.3f ns (was %.3f, bound %.3f)" \
        [get_full_name $cell] $first [get_property $pin arrival_max_rise] $arrival $latest]
    } elseif {$master != $first} {
      lappend changes [list [get_full_name $cell] $master]
      utl::info FLW 979 [format "Planned bound: %s takes %s for %s, clock at %.3f ns (was %.3f, bound %.3f)" \
        [get_full_name $cell] $master $first [get_property $pin arrival_max_rise] $arrival $latest]
    }
  }
  return $changes
}
