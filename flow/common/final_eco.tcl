# FINAL ECO OF THE TOP ON ITS ROUTED DATABASE
# After the timing ECO's passes, two edits that the block's own checks ask for and the top's timing does
# not see, each placed and routed by the router's edit step:
# - Only where ECO_GATE_MOVE_SKEW is set, which the make flow no longer does: a clock gate whose registers
#   take their clock more than ECO_GATE_MOVE_SKEW after the top's earliest register takes its clock from
#   the net above the cell that drives it, with the same polarity (past one buffer or two inverters), where
#   that net drives fewer than eight pins; a driver left without loads leaves. The net above then comes
#   later for its other loads. The tree's own step now narrows the block's spread before routing
#   (flow/padma_hdb/clock_spread.tcl).
# - Each buffer smaller than ECO_PORT_CELL on the worst path into an output that matches ECO_PORT_PATTERN
#   with less slack than ECO_PORT_SLACK takes that cell. The top counts an output's budget from its own
#   registers' mean clock arrival, the flat check from the whole block's, which comes earlier: on top run
#   48 the ECO read every path met (+0.032 ns at worst) and the flat check read scan_out[2] at -0.096 ns,
#   its path through a buf_4 at 0.58 ns and a buf_2 at 0.66 ns.
# Rounds of the router's repair (ECO_ROUNDS) then meet what the edits cost.
source $::env(PNR_ECO)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(FLOW_DIR)/common/route_clean.tcl
source $::env(FLOW_DIR)/common/useful_skew.tcl
foreach script $::env(ECO_ROUTE_SCRIPTS) {
  source $script
}
set_dont_use $::env(DONT_USE_CELLS)

proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -allow_connection_faults
  set files [write_corner_spefs [file rootname $::env(ECO_SPEF)] {slow fast}]
  read_spef -corner slow [dict get $files slow]
  read_spef -corner fast [dict get $files fast]
}

# Instances of the clock pins of the registers that a clock net reaches through buffers and inverters
proc gated_clock_pins {net} {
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
        } else {
          set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {$pin != "" && [sta::is_clock $pin]} {
            lappend pins $pin
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc latest_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc early_gates {latest} {
  set block [ord::get_db_block]
  set gate_masters [lsort -unique [lmap cell [get_lib_cells -filter "is_clock_gate == 1" */*] {get_name $cell}]]
  set moved {}
  # The gates first: the moves below take cells out of the block.
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $gate_masters} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set out_net "NULL"
    set clock_iterm "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      } elseif {[$iterm isInputSignal] && [$iterm getNet] != "NULL"
                && [sta::is_clock [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]} {
        set clock_iterm $iterm
      }
    }
    if {$out_net == "NULL" || $clock_iterm == "NULL"} {
      continue
    }
    set pins [gated_clock_pins $out_net]
    if {[llength $pins] == 0 || [latest_arrival $pins] <= $latest} {
      continue
    }
    set before [latest_arrival $pins]
    # Up the tree to the nearest net of the same polarity
    set net [$clock_iterm getNet]
    set chain {}
    set inverted 0
    set target "NULL"
    for {set step 0} {$step < 2} {incr step} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver == "NULL"} {
        break
      }
      set library_cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
      if {$library_cell == "" || !([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
        break
      }
      lappend chain $driver
      if {[get_property $library_cell is_inverter]} {
        set inverted [expr {!$inverted}]
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {!$inverted} {
        set target $net
        break
      }
    }
    if {$target == "NULL" || [llength [$target getITerms]] >= 8} {
      utl::info FLW 985 [format "Early gate: %s, registers up to %.3f ns, finds no net above its driver" [$inst getName] $before]
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $target
    # Drivers left without loads leave, from the gate upwards
    foreach driver $chain {
      set driven "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          set driven [$iterm getNet]
        }
      }
      if {$driven != "NULL" && [llength [$driven getITerms]] + [llength [$driven getBTerms]] > 1} {
        break
      }
      odb::dbInst_destroy $driver
      if {$driven != "NULL"} {
        odb::dbNet_destroy $driven
      }
    }
    utl::info FLW 985 [format "Early gate: %s takes its clock %d cells up, its registers' latest clock from %.3f to %.3f ns" \
      [$inst getName] [llength $chain] $before [latest_arrival $pins]]
    lappend moved [$inst getName]
  }
  return $moved
}

proc port_drive {pattern slack_bound cell} {
  set block [ord::get_db_block]
  set changed {}
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    utl::error FLW 984 "port drive: no port matches $pattern"
  }
  regexp {^sg13g2_buf_(\d+)$} $cell whole strong
  foreach path [find_timing_paths -path_delay max -to $ports -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_bound] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] != "output"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $name]
      if {$inst == "NULL" || [$inst isDoNotTouch] || $name in $changed} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_(\d+)$} $master whole drive] || $drive >= $strong} {
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
      utl::info FLW 984 [format "Port drive: %s (%s) on the path to %s (slack %.3f ns) takes %s" $name $master \
        [get_full_name [get_property $path endpoint]] [get_property $path slack] $cell]
      lappend changed $name
    }
  }
  return $changed
}

extract
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
remove_fillers
routed_edits_open
set gates {}
if {[info exists ::env(ECO_GATE_MOVE_SKEW)] && $::env(ECO_GATE_MOVE_SKEW) != ""} {
  set gates [early_gates [expr {[register_clock_arrival $::env(ECO_SKEW_CLOCK) min] + $::env(ECO_GATE_MOVE_SKEW)}]]
}
set drives [port_drive $::env(ECO_PORT_PATTERN) $::env(ECO_PORT_SLACK) $::env(ECO_PORT_CELL)]
if {[llength $gates] + [llength $drives] > 0} {
  utl::info FLW 986 "Final ECO: [llength $gates] gates moved, [llength $drives] buffers made stronger; [routed_edits_close $::env(SLOW_RULES) $::env(ECO_TIME_LIMIT)]"
  clean_route $::env(ECO_DRC_REPORT)
  # The gated registers' data now have less time: on top run 48 two bits of the road output's main
  # register missed by up to 0.08 ns after the move. The router's repair meets them.
  routed_repair $::env(SLOW_RULES) $::env(ECO_ROUNDS) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
    $::env(ECO_TIME_LIMIT) high
  clean_route $::env(ECO_DRC_REPORT)
} else {
  global_route -end_incremental
  utl::info FLW 986 "Final ECO: nothing to change"
}
filler_placement $::env(FILL_CELLS)
global_connect
drt::check_drc -output_file $::env(ECO_DRC_REPORT)
extract
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(ECO_DB_OUT)
