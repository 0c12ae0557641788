# CORE CLOCK SPREAD OF THE BLOCK ON A TRIAL ROUTE
# The trunk balances each branch by the mean of its registers on placement estimates
# (flow/padma_hdb/clock_trunk.tcl), and the tree builder balances the gated branches below a tap only
# coarsely, so the block's core clock spread, from the earliest register of any partition to the latest of
# the top level, is wider than either level's own. The changes that narrow it are chosen on a trial global
# route of the tree, in a session of its own (flow/padma_hdb/clock_spread_trial.tcl), and made here:
# - delay cells of TRUNK_DELAY_CELLS in front of a trunk branch's first cell (a partition's branch or a
#   tap's), held as the trunk's cells are;
# - a cell of CLOCK_SPREAD_GATE_CELLS at a clock gate's output, so that the whole gated branch comes later;
# - for a clock gate whose registers are the block's latest, a buffer that gives it its clock from further
#   up the tree.
# Once the latest gated branches have come earlier, the block's latest register sets the mark, and what
# comes more than CLOCK_SPREAD_AIM before it is delayed.

proc head_input {head} {
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# A delay cell of the given master in front of a branch's first cell; returns the new cell. The trunk's
# cells are held, and are let go only for the reconnection.
proc add_lag {head master name} {
  set block [ord::get_db_block]
  set input [head_input $head]
  set trunk [$input getNet]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master == "NULL"} {
    utl::error FLW 995 "clock spread: no cell $master"
  }
  set cell [odb::dbInst_create $block $lib_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set held [$head isDoNotTouch]
  set trunk_held [$trunk isDoNotTouch]
  $head setDoNotTouch 0
  $trunk setDoNotTouch 0
  $input disconnect
  $input connect $net
  $head setDoNotTouch $held
  foreach mterm [$lib_master getMTerms] {
    if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      [$cell findITerm [$mterm getName]] connect $trunk
    } elseif {[$mterm getIoType] == "OUTPUT"} {
      [$cell findITerm [$mterm getName]] connect $net
    }
  }
  $trunk setDoNotTouch $trunk_held
  lassign [$head getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc remove_lag {cell head} {
  set input [head_input $head]
  set net [$input getNet]
  set trunk "NULL"
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      set trunk [$iterm getNet]
    }
  }
  set trunk_held [$trunk isDoNotTouch]
  $trunk setDoNotTouch 0
  odb::dbInst_destroy $cell
  set held [$head isDoNotTouch]
  $head setDoNotTouch 0
  $input disconnect
  $input connect $trunk
  $head setDoNotTouch $held
  $trunk setDoNotTouch $trunk_held
  odb::dbNet_destroy $net
}

# A clock gate's clock pin takes its clock through a new buffer beside the driver of the given net; a
# buffer or inverter that the move leaves without loads leaves, from the old net upwards.
proc rehome_gate {clock_iterm net master name} {
  set block [ord::get_db_block]
  set old [$clock_iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  $clock_iterm disconnect
  $clock_iterm connect $buffer_net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x $y
    }
  }
  $buffer setPlacementStatus PLACED
  while {$old != "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[$driver isDoNotTouch]} {
      break
    }
    set above [[head_input $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $above
  }
}

# Runs the trial session and makes its changes; returns their number.
proc balance_clock_spread {} {
  set trial_db $::env(OBJECTS_DIR)/clock_spread_trial.odb
  set trial_changes $::env(OBJECTS_DIR)/clock_spread_trial.txt
  set trial_log $::env(LOG_DIR)/4_1_clock_spread_trial.log
  write_db $trial_db
  set ::env(CLOCK_SPREAD_DB) $trial_db
  set ::env(CLOCK_SPREAD_CHANGES) $trial_changes
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
        $::env(FLOW_DIR)/padma_hdb/clock_spread_trial.tcl > $trial_log 2>@1} message]} {
    utl::error FLW 994 "the trial route of the clock spread failed ($trial_log): $message"
  }
  set stream [open $trial_log]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {FLW-09(89|9[0-3])} $line]} {
      puts $line
    }
  }
  close $stream

  set block [ord::get_db_block]
  set stream [open $trial_changes]
  set changes 0
  set held {}
  foreach line [split [read $stream] "\n"] {
    if {$line == ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[lindex $fields 0] == "lag" && [llength $fields] == 4} {
      lassign $fields kind head_name master cell_name
      set head [$block findInst $head_name]
      if {$head == "NULL" || [head_input $head] == "NULL"} {
        utl::error FLW 995 "clock spread: branch cell $head_name not in the database"
      }
      add_lag $head $master $cell_name
      lappend held [get_cells $cell_name] [get_nets ${cell_name}_net]
    } elseif {[lindex $fields 0] == "rehome" && [llength $fields] == 6} {
      lassign $fields kind inst_name pin_name net_name master cell_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst == "NULL" || $net == "NULL" || [$inst findITerm $pin_name] == "NULL"} {
        utl::error FLW 995 "clock spread: $inst_name/$pin_name or $net_name not in the database"
      }
      rehome_gate [$inst findITerm $pin_name] $net $master $cell_name
    } elseif {[lindex $fields 0] == "gate" && [llength $fields] == 3} {
      lassign $fields kind net_name master
      if {[$block findNet $net_name] == "NULL"} {
        utl::error FLW 995 "clock spread: gated net $net_name not in the database"
      }
      insert_buffer -buffer_cell $master -net [get_nets $net_name] -buffer_name spread_delay -net_name spread_clock
    } else {
      utl::error FLW 995 "clock spread: line not understood: $line"
    }
    incr changes
  }
  close $stream
  utl::info FLW 996 "Clock spread: $changes delay cells in the trunk's branches and at clock gates"
  if {[llength $held] > 0} {
    set_dont_touch $held
  }
  if {$changes > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  return $changes
}
