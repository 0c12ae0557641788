# CORE CLOCK TRUNK
# The core clock pin is on the north edge. A root buffer there drives one branch to each partition's
# clock pin and one to a tap, from which the stock tree builder grows the top level's own tree. Each
# partition has its own tree behind its pin, so a branch is delayed until the trunk and the
# partition's mean insertion together match the mean insertion of the top level's registers.
# Top-level sinks beyond a partition, such as the seed link column, get a tap of their own, and so
# do clock gates whose trees come much later than the rest of their tap.

source $::env(PNR_TRIALS)

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    utl::error FLW 950 "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffer from one net to another at a point in microns, legalized later. Its name differs from every
# net's, since a netlist reader takes a cell and a net of one name as a clash.
proc add_buffer {name from to x y} {
  set master [[ord::get_db] findMaster $::env(TRUNK_BUFFER_CELL)]
  set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      [$inst findITerm [$mterm getName]] connect $from
    } elseif {[$mterm getIoType] == "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $to
    }
  }
  set x [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc cell_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == $direction && [$iterm getSigType] in {SIGNAL CLOCK}} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# What a clock pin leads into: a register, a macro or memory, or a cell that passes the clock on
# (clock gate, multiplexer, buffer)
proc cell_kind {master} {
  if {![dict exists $::trunk_cell_kinds $master]} {
    set cell [lindex [get_lib_cells */$master] 0]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      dict set ::trunk_cell_kinds $master macro
    } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
      dict set ::trunk_cell_kinds $master register
    } else {
      dict set ::trunk_cell_kinds $master pass
    }
  }
  return [dict get $::trunk_cell_kinds $master]
}
set ::trunk_cell_kinds [dict create]

# Clock nets from a root through the cells that pass the clock on, and the register clock pins at
# their ends
proc clock_tree_behind {root} {
  set nets [list $root]
  set registers {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] != "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      switch [cell_kind [[$inst getMaster] getName]] {
        register {
          lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        pass {
          foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[$output getIoType] == "OUTPUT" && $next != "NULL" && $next ni $nets} {
              lappend nets $next
              lappend queue $next
            }
          }
        }
      }
    }
  }
  return [dict create nets $nets registers $registers]
}

# Partitions across the way from the root to x, nearest the root first
proc partitions_between {partitions root_x x} {
  set found {}
  foreach partition $partitions {
    set box [$partition getBBox]
    set west [ord::dbu_to_microns [$box xMin]]
    set east [ord::dbu_to_microns [$box xMax]]
    if {$west > min($root_x, $x) && $east < max($root_x, $x)} {
      lappend found [list [expr {min(abs($west - $root_x), abs($east - $root_x))}] $partition]
    }
  }
  return [lmap item [lsort -real -index 0 $found] {lindex $item 1}]
}

# Middle of the channel on the root's side of a partition: the channel to its pair's other partition,
# or the one beside the top logic
proc channel_x {partition root_x} {
  set box [$partition getBBox]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  set width $::env(PARTITION_CHANNEL)
  foreach other $::trunk_partitions {
    set other_box [$other getBBox]
    set other_west [ord::dbu_to_microns [$other_box xMin]]
    set other_east [ord::dbu_to_microns [$other_box xMax]]
    if {$east < $root_x && $other_west >= $east && $other_west - $east < $width} {
      set width [expr {$other_west - $east}]
    } elseif {$east >= $root_x && $other_east <= $west && $west - $other_east < $width} {
      set width [expr {$west - $other_east}]
    }
  }
  if {$east < $root_x} {
    return [expr {$east + $width / 2.0}]
  }
  return [expr {$west - $width / 2.0}]
}

# Branch arrival: the clock at its measuring pin, plus the insertion that follows it
proc branch_arrival {branch} {
  return [expr {[clock_arrival [dict get $branch pin]] + [dict get $branch behind]}]
}

# Delay cells go in front of the branch driver, longest first, as long as one fits the gap to the
# target within the tolerance.
proc delay_branch {branch target tolerance cells x y} {
  set driver_input [cell_pin [dict get $branch driver] INPUT]
  foreach cell $cells {
    while {$target - [branch_arrival $branch] > $tolerance} {
      trial_begin
      insert_buffer -buffer_cell $cell -load_pins $driver_input -location [list $x $y] \
        -buffer_name "[dict get $branch name]_delay_cell" -net_name "[dict get $branch name]_delay"
      estimate_parasitics -placement
      if {[branch_arrival $branch] > $target + $tolerance} {
        trial_undo
        break
      }
      trial_keep
    }
  }
}

# Branch from a driver beside the root to its loads. A branch buffer stands in the channel on the
# root's side of each partition on its way, level with its end, and the last one drives the
# partition's pin, so that every partition sees a sharp edge. A tap ends in a buffer among its loads.
proc build_branch {branch trunk_net root_x root_y} {
  set name [dict get $branch name]
  set net [new_net ${name}_branch]
  set driver [add_buffer ${name}_driver $trunk_net $net $root_x $root_y]
  lappend ::trunk_cells $driver
  lappend ::trunk_nets $net
  set channel 0
  foreach partition [dict get $branch crossed] {
    incr channel
    set next [new_net ${name}_channel$channel]
    lappend ::trunk_cells [add_buffer ${name}_channel$channel $net $next [channel_x $partition $root_x] \
      [dict get $branch end_y]]
    lappend ::trunk_nets $next
    set net $next
  }
  if {[dict exists $branch tap]} {
    set tap_net [new_net $name]
    set tap [add_buffer $name $net $tap_net [dict get $branch end_x] [dict get $branch end_y]]
    lappend ::trunk_cells $tap
    set net $tap_net
    dict set branch pin [cell_pin $tap INPUT]
  }
  foreach iterm [dict get $branch loads] {
    $iterm connect $net
  }
  dict set branch driver $driver
  dict set branch net $net
  return $branch
}

# Centre of a list of pins, each of which is taken off its net
proc detach {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register clock pins by name, those that take the clock in this mode first
proc registers_of {names clock} {
  set own {}
  set other {}
  foreach pin [expr {[llength $names] > 0 ? [get_pins $names] : {}}] {
    if {$clock in [get_property $pin clocks]} {
      lappend own $pin
    } elseif {[llength [get_property $pin clocks]] > 0} {
      lappend other $pin
    }
  }
  return [list $own $other]
}

set block [ord::get_db_block]
set port_name $::env(TRUNK_CLOCK_PORT)
set port [$block findBTerm $port_name]
set port_net [$port getNet]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set clock {}
foreach candidate [all_clocks] {
  if {[get_full_name [get_property $candidate sources]] == $port_name} {
    set clock $candidate
  }
}
if {$clock == {}} {
  utl::error FLW 959 "no clock on port $port_name"
}

# PARTITION INSERTION
set internal {}
set latency_file [open $::env(PARTITION_CLOCK_LATENCY)]
foreach line [split [read $latency_file] "\n"] {
  if {[lindex $line 0] == "registers"} {
    set internal [lindex $line 3]
  }
}
close $latency_file
if {![string is double -strict $internal]} {
  utl::error FLW 952 "no mean register insertion in $::env(PARTITION_CLOCK_LATENCY)"
}

# SINKS
# The partitions are the blocks with a pin of the clock's name on its net. The top level's sinks
# are grouped by the partitions that lie between them and the root. Clock gates and multiplexers
# get taps of their own, apart from the registers, because the trees behind them come later.
set port_box [$port getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - $row_height}]

set partitions {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] == $port_name} {
    lappend partitions [$iterm getInst]
  } else {
    lappend top_sinks $iterm
  }
}
set ::trunk_partitions $partitions
if {[llength $partitions] == 0} {
  utl::error FLW 953 "no partition pin on $port_name"
}
set sink_groups [dict create]
foreach iterm $top_sinks {
  lassign [iterm_centre $iterm] x y
  set kind [expr {[cell_kind [[[$iterm getInst] getMaster] getName]] == "pass" ? "gates" : "registers"}]
  dict lappend sink_groups [list [partitions_between $partitions $root_x $x] $kind] $iterm
}

# ROOT AND BRANCHES
set trunk_net [new_net ${port_name}_trunk]
set ::trunk_cells [list [add_buffer ${port_name}_root $port_net $trunk_net $root_x $root_y]]
set ::trunk_nets [list $trunk_net]

set branches {}
foreach partition $partitions {
  set pin [$partition findITerm $port_name]
  lassign [detach [list $pin]] end_x end_y
  lappend branches [build_branch [dict create name ${port_name}_[$partition getName] end_x $end_x end_y $end_y \
    crossed [concat [partitions_between $partitions $root_x $end_x] [list $partition]] loads [list $pin] \
    pin [get_pins [$partition getName]/$port_name] behind $internal] $trunk_net $root_x $root_y]
}
# A group of up to twice TRUNK_FANOUT sinks is split in two by position. The tree builder may leave
# so small a net without a tree, and in top run 21 one tap buffer drove 9 clock gates.
set split_groups {}
dict for {key iterms} $sink_groups {
  if {[llength $iterms] > $::env(TRUNK_FANOUT) && [llength $iterms] <= 2 * $::env(TRUNK_FANOUT)} {
    set ordered [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_centre $iterm] 0]}]]
    set half [expr {([llength $ordered] + 1) / 2}]
    lappend split_groups $key [lmap item [lrange $ordered 0 [expr {$half - 1}]] {lindex $item 0}]
    lappend split_groups $key [lmap item [lrange $ordered $half end] {lindex $item 0}]
  } else {
    lappend split_groups $key $iterms
  }
}
set tap 0
foreach {key iterms} $split_groups {
  lassign $key crossed kind
  lassign [detach $iterms] end_x end_y
  lappend branches [build_branch [dict create name ${port_name}_tap$tap end_x $end_x end_y $end_y \
    crossed $crossed loads $iterms tap $kind] $trunk_net $root_x $root_y]
  incr tap
}

# FENCES
# The tree builder places no buffer inside a placement region, whatever its type, so a region that
# holds sinks of the trunk would leave its registers at the end of long wires. Such a region is
# dropped once placed, and its cells stay where they are.
set sink_cells [lmap iterm $top_sinks {$iterm getInst}]
foreach region [$block getRegions] {
  set holds_sinks 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {$inst in $sink_cells} {
        set holds_sinks 1
      }
    }
  }
  if {$holds_sinks} {
    utl::info FLW 956 "Region [$region getName] dropped for the clock tree"
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
detailed_placement

# TRIAL TREES
# A trial tree gives the mean insertion of each tap's registers behind the tap buffer's input. Every
# tap and gated net is a tree of its own here. The builder would delay some of them to spare hold
# buffers between them, which upsets the trunk's balance and triples its run time. The builder gets
# every tap, the clock nets behind it, and the other clocks from their ports.
foreach other [all_clocks] {
  if {![$other is_virtual]} {
    set_propagated_clock $other
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set round 0
while 1 {
  set clock_nets {}
  set tap_registers [dict create]
  set gate_registers [dict create]
  foreach branch $branches {
    if {![dict exists $branch tap]} {
      continue
    }
    set tree [clock_tree_behind [dict get $branch net]]
    lappend clock_nets {*}[dict get $tree nets]
    dict set tap_registers [dict get $branch name] [dict get $tree registers]
    foreach iterm [expr {[dict get $branch tap] == "gates" ? [dict get $branch loads] : {}}] {
      set names {}
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] == "OUTPUT" && [$output getNet] != "NULL"} {
          lappend names {*}[dict get [clock_tree_behind [$output getNet]] registers]
        }
      }
      dict set gate_registers [[$iterm getInst] getName] $names
    }
  }
  foreach other [all_clocks] {
    set source [get_property $other sources]
    if {$other != $clock && [llength $source] == 1} {
      foreach net [dict get [clock_tree_behind [[$block findBTerm [get_full_name $source]] getNet]] nets] {
        if {$net ni $clock_nets} {
          lappend clock_nets $net
        }
      }
    }
  }
  set cts_args [concat $::env(CTS_ARGS) -no_tree_balance [list -clk_nets [lmap net $clock_nets {$net getName}]]]

  estimate_parasitics -placement
  set held [concat [lmap inst $::trunk_cells {get_cells [$inst getName]}] \
    [lmap net $::trunk_nets {get_nets [$net getName]}]]
  trial_begin
  set_dont_touch $held
  clock_tree_synthesis {*}$cts_args
  estimate_parasitics -placement

  # In the first round, a clock gate whose registers come more than TRUNK_LATE_GATE after its tap's
  # mean is marked to move to a tap of its own. A tap whose registers take another clock in this
  # mode, such as the test input of a clock multiplexer, is timed through the other clock's way:
  # from the multiplexer's other input to the registers, plus this clock's way to its own input.
  set behind [dict create]
  set late_gates [dict create]
  foreach branch $branches {
    if {![dict exists $branch tap]} {
      continue
    }
    set name [dict get $branch name]
    lassign [registers_of [dict get $tap_registers $name] $clock] own other
    set start [clock_arrival [dict get $branch pin]]
    if {[llength $own] > 0} {
      set tap_mean [mean_arrival $own]
      foreach iterm [expr {[dict get $branch tap] == "gates" && $round == 0 ? [dict get $branch loads] : {}}] {
        set gate_own [lindex [registers_of [dict get $gate_registers [[$iterm getInst] getName]] $clock] 0]
        if {[llength $gate_own] > 0 && [mean_arrival $gate_own] - $tap_mean > $::env(TRUNK_LATE_GATE)} {
          dict lappend late_gates $name $iterm
        }
      }
      dict set behind $name [expr {$tap_mean - $start}]
    } elseif {[llength $other] > 0} {
      set entries {}
      foreach iterm [dict get $branch loads] {
        foreach input [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction==input"] {
          set clocks [get_property $input clocks]
          if {[llength $clocks] > 0 && $clock ni $clocks} {
            lappend entries [expr {[clock_arrival [sta_pin $iterm]] - [clock_arrival $input]}]
          }
        }
      }
      if {[llength $entries] > 0} {
        set entry [expr {[tcl::mathop::+ {*}$entries] / [llength $entries]}]
        dict set behind $name [expr {[mean_arrival $other] + $entry - $start}]
      }
    }
  }
  trial_undo
  incr round
  if {[dict size $late_gates] == 0} {
    break
  }

  # LATE CLOCK GATES
  # Each gets a tap of its own that drives it directly, and a second trial times the new taps.
  set built {}
  foreach branch $branches {
    set name [dict get $branch name]
    if {[dict exists $late_gates $name]} {
      set iterms [dict get $late_gates $name]
      dict set branch loads [lmap iterm [dict get $branch loads] {if {$iterm in $iterms} continue; set iterm}]
      lassign [detach $iterms] end_x end_y
      lappend built [build_branch [dict create name ${name}_late end_x $end_x end_y $end_y \
        crossed [dict get $branch crossed] loads $iterms tap gates] $trunk_net $root_x $root_y]
      utl::info FLW 958 "${name}_late: [llength $iterms] clock gates over $::env(TRUNK_LATE_GATE) ns behind $name"
    }
    lappend built $branch
  }
  set branches $built
  detailed_placement
}
estimate_parasitics -placement

# The trial tree reads the top level's insertion behind a tap short of the routed tree's: in top run
# 23 the top level's registers came 0.37 ns (mean) after the taps' target at sign-off's extraction,
# while the partitions' registers came within 0.05 ns of theirs, so that the block's core_clk skew
# (0.944 ns) was the partitions' earliest registers against the top level's latest. Each tap's
# insertion is taken TRUNK_TAP_LAG longer than the trial tree gives. With 0.3 ns, top run 29 had the
# partitions' registers 0.20 ns (mean) after the top level's and the block's skew at 0.968 ns, the top
# level's earliest registers against the partitions' latest; a trial top on the same partition views
# with 0.1 ns and the port cells gave 0.671 ns.
set balanced {}
foreach branch $branches {
  set name [dict get $branch name]
  if {![dict exists $branch tap]} {
    lappend balanced $branch
  } elseif {[dict exists $behind $name]} {
    dict set branch behind [expr {[dict get $behind $name] + $::env(TRUNK_TAP_LAG)}]
    lappend balanced $branch
  } else {
    utl::warn FLW 957 "$name: no registers behind it, left unbalanced"
  }
}
set taps [expr {[llength $branches] - [llength $partitions]}]
utl::info FLW 954 "Clock trunk: [llength $partitions] partition branches, $taps taps for\
  [llength $top_sinks] sinks, [llength $clock_nets] nets for the tree builder"

# ROOT FANOUT
# The kit's fanout limit binds clock nets too. Where the root has more branches than TRUNK_FANOUT,
# they share buffers beside it, which delay every branch alike.
set heads [lmap iterm [$trunk_net getITerms] {if {[$iterm getIoType] != "INPUT"} continue; set iterm}]
if {[llength $heads] > $::env(TRUNK_FANOUT)} {
  set shares [expr {([llength $heads] - 1) / $::env(TRUNK_FANOUT) + 1}]
  set size [expr {int(ceil([llength $heads] / double($shares)))}]
  for {set first 0} {$first < [llength $heads]} {incr first $size} {
    set net [new_net ${port_name}_trunk[expr {$first / $size}]]
    foreach iterm [lrange $heads $first [expr {$first + $size - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::trunk_cells [add_buffer ${port_name}_trunk[expr {$first / $size}] $trunk_net $net $root_x $root_y]
    lappend ::trunk_nets $net
  }
  detailed_placement
  estimate_parasitics -placement
}

# BRANCH DELAYS
set target 0.0
foreach branch $balanced {
  set target [expr {max($target, [branch_arrival $branch])}]
}
foreach branch $balanced {
  set natural [branch_arrival $branch]
  delay_branch $branch $target $::env(TRUNK_TOLERANCE) $::env(TRUNK_DELAY_CELLS) $root_x $root_y
  utl::info FLW 955 [format "%s: trunk %.3f, behind it %.3f, delayed from %.3f to %.3f ns (target %.3f)" \
    [dict get $branch name] [clock_arrival [dict get $branch pin]] [dict get $branch behind] $natural \
    [branch_arrival $branch] $target]
}

# The trunk's cells and nets, delay cells included, stay as built through the later steps.
detailed_placement
set held [concat [lmap inst $::trunk_cells {get_cells [$inst getName]}] \
  [lmap net $::trunk_nets {get_nets [$net getName]}]]
foreach inst [$block getInsts] {
  if {[string match ${port_name}_*_delay* [$inst getName]]} {
    lappend held [get_cells [$inst getName]] [get_nets -of_objects [cell_pin $inst OUTPUT]]
  }
}
set_dont_touch $held
set ::env(CTS_ARGS) $cts_args
