# TRIAL GLOBAL ROUTE OF THE TREE
# A session of its own, started by flow/common/clock_balance.tcl on a copy of the database with the
# tree built. It routes the copy globally, reads the clock arrivals on those routes, tries its changes
# there, and writes them to CLOCK_TRIAL_CHANGES for the flow's session to make. Placement estimates
# miss the way a tree wire takes round an SRAM row: on partition run 46's tree they read the core_clk
# registers 0.374 ns apart, a global route 0.577 ns, and the routed layout 0.714 ns. The routes stay in
# this session: once a session has routed, its placement estimates are no longer a fresh session's, and
# a repair there read partition run 46's tree 1.07 ns better than a fresh session did.
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_TRIAL_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(FLOW_DIR)/common/useful_skew.tcl

lassign $::env(TRIAL_ROUTE_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
foreach script $::env(TRIAL_ROUTE_SCRIPTS) {
  source $script
}
pin_access
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

set clock $::env(CLOCK_TRIAL_CLOCK)
set changes [open $::env(CLOCK_TRIAL_CHANGES) w]

# Updates the routes and the estimates after an edit of the netlist
proc routed_edit {script} {
  global_route -start_incremental
  uplevel 1 $script
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# PLANNED CELLS
# A register whose planned cell takes its clock later than USEFUL_SKEW_MAX after the earliest register
# takes the next smaller cell of USEFUL_SKEW_CELLS, down to the smallest; where even that is too slow,
# the planned cell leaves.
if {[info exists ::env(USEFUL_SKEW_MAX)] && $::env(USEFUL_SKEW_MAX) != ""} {
  set skew_cells $::env(USEFUL_SKEW_CELLS)
  set earliest [register_clock_arrival $clock min]
  set latest [expr {$earliest + $::env(USEFUL_SKEW_MAX)}]
  utl::info FLW 964 [format "Useful skew: earliest register clock at %.3f ns, planned cells up to %.3f ns" $earliest $latest]
  set smaller 0
  set removed 0
  set past 0
  set stream [open $::env(USEFUL_SKEW_LIST)]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] != 2} { continue }
    lassign $line name planned
    set cell [get_cells -quiet $name]
    if {$cell == "" || [is_block $cell]} { continue }
    set pins [clocked_pins $cell]
    if {[llength $pins] != 1} { continue }
    set inserted [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pins] -filter "direction == output"]]
    if {![string match skew_delay* [get_full_name $inserted]]} {
      utl::error FLW 966 "useful skew: the clock of $name does not come from its planned cell"
    }
    set master $planned
    while {[get_property $pins arrival_max_rise] > $latest} {
      if {![dict exists $skew_cells $master]} {
        utl::error FLW 966 "useful skew: $master of $name has no delay in USEFUL_SKEW_CELLS"
      }
      set current [dict get $skew_cells $master]
      set choice ""
      set choice_delay 0.0
      foreach {each delay} $skew_cells {
        if {$delay < $current && $delay > $choice_delay} {
          set choice $each
          set choice_delay $delay
        }
      }
      if {$choice == ""} { break }
      replace_cell $inserted [lindex [get_lib_cells */$choice] 0]
      set master $choice
    }
    set arrival [get_property $pins arrival_max_rise]
    if {$arrival > $latest} {
      set inst_name [get_full_name $inserted]
      routed_edit {
        remove_planned $inst_name
      }
      puts $changes [join [list remove $inst_name] "\t"]
      set without [get_property $pins arrival_max_rise]
      utl::info FLW 965 [format "Useful skew: %s drops its planned cell, clock at %.3f ns (%.3f with %s)" $name $without $arrival $master]
      incr removed
      if {$without > $latest} {
        incr past
      }
      continue
    }
    if {$master != $planned} {
      puts $changes [join [list cell [get_full_name $inserted] $master] "\t"]
      utl::info FLW 965 [format "Useful skew: %s takes %s for %s, clock at %.3f ns" $name $master $planned $arrival]
      incr smaller
    }
  }
  close $stream
  utl::info FLW 963 "Useful skew: $smaller registers with a smaller cell than planned, $removed without one, $past past the bound"
}

# CLOCK GATES
# The tree builder balances a gated branch against the free ones only coarsely, and on partition run
# 46 it left the registers behind two clock gates 0.08 ns ahead of every free register and 0.71 ns
# ahead of the latest. A gate whose registers take their clock more than CLOCK_GATE_SKEW before the
# level's latest register, and before every register outside the gated branches, gets a cell of
# USEFUL_SKEW_CELLS at its output, so that the whole gated branch comes later. The bound is
# CLOCK_GATE_SKEW before the level's latest register, or the earliest free register where that comes
# first, since a gated branch moved past every free register narrows no spread. Each cell of the list
# is tried in place, the fastest first: the gate keeps the first one that brings its earliest
# register to the bound, or else the slowest one that keeps its latest register no later than the
# level's latest. A gate that even the fastest takes past the level's latest keeps no cell.

# Clock pins of the registers that a clock net reaches through buffers and inverters
proc branch_clock_pins {net} {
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
        set library_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$library_cell != "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend next [$output getNet]
            }
          }
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin != "" && [sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc earliest_latest {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

if {[info exists ::env(CLOCK_GATE_SKEW)] && $::env(CLOCK_GATE_SKEW) != ""} {
  set gate_cells [lsort -real -index 1 -stride 2 $::env(USEFUL_SKEW_CELLS)]
  set gate_masters [lsort -unique [lmap cell [get_lib_cells -filter "is_clock_gate == 1" */*] {get_name $cell}]]

  # Gated branches with the registers of this clock alone: the lane side's gates pass rx_clk, which
  # test_mode also muxes to core_clk.
  set branches {}
  set gated [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set pins {}
      foreach pin [branch_clock_pins [$iterm getNet]] {
        if {[lmap each [get_property $pin clocks] {get_full_name $each}] == [list $clock]} {
          lappend pins $pin
          dict set gated [get_full_name $pin] 1
        }
      }
      if {[llength $pins] > 0} {
        lappend branches [list $inst [$iterm getNet] $pins]
      }
    }
  }
  set free_earliest 1e9
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $gated [get_full_name $pin]] || [is_block $cell] || [drives_clock $cell]
        || [lmap each [get_property $pin clocks] {get_full_name $each}] != [list $clock]} {
      continue
    }
    set free_earliest [expr {min($free_earliest, [get_property $pin arrival_max_rise])}]
  }
  set level_latest [register_clock_arrival $clock max]
  set gate_bound [expr {min($level_latest - $::env(CLOCK_GATE_SKEW), $free_earliest)}]
  utl::info FLW 970 [format "Clock gates: %d branches, registers from %.3f ns (free ones from %.3f ns) to %.3f ns, gated ones wanted from %.3f ns" \
    [llength $branches] [register_clock_arrival $clock min] $free_earliest $level_latest $gate_bound]

  set gates_delayed 0
  foreach branch $branches {
    lassign $branch inst gate_net pins
    lassign [earliest_latest $pins] earliest latest
    if {$earliest >= $gate_bound} {
      continue
    }
    set net_name [get_full_name [get_nets [$gate_net getName]]]
    set delay_cell ""
    set kept ""
    set kept_arrivals {}
    foreach {master nominal} $gate_cells {
      if {$delay_cell == ""} {
        routed_edit {
          set delay_cell [insert_buffer -buffer_cell $master -net [get_nets $net_name] -buffer_name gate_delay -net_name gate_clock]
        }
      } else {
        routed_edit {
          replace_cell [get_cells [$delay_cell getName]] [lindex [get_lib_cells */$master] 0]
        }
      }
      lassign [earliest_latest $pins] trial_earliest trial_latest
      if {$trial_latest > $level_latest} {
        break
      }
      set kept $master
      set kept_arrivals [list $trial_earliest $trial_latest]
      if {$trial_earliest >= $gate_bound} {
        break
      }
    }

    if {$kept == ""} {
      routed_edit {
        set delayed_net [[$delay_cell findITerm X] getNet]
        foreach iterm [$delayed_net getITerms] {
          if {[$iterm getInst] != $delay_cell} {
            $iterm disconnect
            $iterm connect $gate_net
          }
        }
        odb::dbInst_destroy $delay_cell
        odb::dbNet_destroy $delayed_net
      }
      utl::info FLW 971 [format "%s: %d registers from %.3f to %.3f ns, no cell fits" [$inst getName] \
        [llength $pins] $earliest $latest]
      continue
    }
    if {[[$delay_cell getMaster] getName] != $kept} {
      routed_edit {
        replace_cell [get_cells [$delay_cell getName]] [lindex [get_lib_cells */$kept] 0]
      }
    }
    puts $changes [join [list gate $net_name $kept] "\t"]
    incr gates_delayed
    utl::info FLW 972 [format "%s: %d registers from %.3f to %.3f ns, with %s from %.3f to %.3f ns" \
      [$inst getName] [llength $pins] $earliest $latest $kept {*}$kept_arrivals]
  }
  utl::info FLW 973 [format "Clock gates delayed: %d, registers from %.3f to %.3f ns" $gates_delayed \
    [register_clock_arrival $clock min] [register_clock_arrival $clock max]]
}
close $changes
