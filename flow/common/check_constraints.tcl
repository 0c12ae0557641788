foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
# A database, or a DEF with its LEF files
if {[file extension $::env(CHECK_DB)] == ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]

# QUERIES THAT MATCH NOTHING
# Every query that the constraints make at their own level without -quiet is recorded when it, or
# any one of its patterns, finds nothing. Queries inside procedures, such as the clock arrival
# helpers, are left to those procedures.
set ::empty_queries {}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc empty_patterns {command arguments} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-of_objects" in $options || [llength $patterns] < 2} {
    return {}
  }
  set empty {}
  foreach pattern $patterns {
    if {[llength [checked_$command -quiet {*}$options $pattern]] == 0} {
      lappend empty "$command $pattern"
    }
  }
  return $empty
}

foreach command $query_commands {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {[info level] == 1 && "-quiet" ni $args} {
      if {[llength $found] == 0} {
        lappend ::empty_queries "COMMAND $args"
      } else {
        lappend ::empty_queries {*}[empty_patterns COMMAND $args]
      }
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command $query_commands {
  rename $command ""
  rename checked_$command $command
}

set report [open $::env(CHECK_REPORT) w]
set failures 0
# PENDING MISSES
# A miss may stand when signoff/pending lists its key: constraints_<check>_<constraints file name>.
set ::pending_keys {}
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending_file] \n] {
    if {[string trim $line] != ""} {
      lappend ::pending_keys [lindex $line 0]
    }
  }
  close $pending_file
}

proc result {name passed detail} {
  global report failures
  set key "constraints_${name}_[file rootname [file tail $::env(CHECK_SDC)]]"
  set verdict [expr {$passed ? "PASS" : ($key in $::pending_keys ? "PENDING" : "FAIL")}]
  set line [format "%-4s %-14s %s" $verdict $name $detail]
  if {$verdict == "PENDING"} {
    append line " (listed in signoff/pending as $key)"
  }
  puts $report $line
  puts $line
  if {$verdict == "FAIL"} {
    incr failures
  }
}

proc listing {items} {
  global report
  foreach item [lrange $items 0 49] {
    puts $report "     $item"
  }
  if {[llength $items] > 50} {
    puts $report "     and [expr {[llength $items] - 50}] more"
  }
}

set sdc [file tail $::env(CHECK_SDC)]
result queries [expr {[llength $::empty_queries] == 0}] \
  "[llength $::empty_queries] queries or patterns in $sdc match nothing"
listing $::empty_queries

# UNCONSTRAINED ENDPOINTS AND UNCLOCKED REGISTERS
# The timer lists each kind under a heading with its count, and the check fails on any line it
# does not know. Notes and warnings that the timing update prints on the way go to the report.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
set found [dict create unconstrained {} unclocked {}]
set stated [dict create unconstrained 0 unclocked 0]
set unknown {}
set kind ""
foreach line [split $text "\n"] {
  if {[string trim $line] == ""} {
    continue
  }
  if {[regexp {^\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} {
    puts $report "NOTE $line"
    continue
  }
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set kind unconstrained
    dict set stated $kind $count
  } elseif {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set kind unclocked
    dict set stated $kind $count
  } elseif {$kind != "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend found $kind $name
  } else {
    lappend unknown $line
  }
}
result setup_report [expr {[llength $unknown] == 0}] "[llength $unknown] lines of the timer's setup check not understood"
listing $unknown
# The timer also lists endpoints that only paths from unclocked pins reach, such as reset and strap
# registers and a partition's reset pins, though a set_max_delay bounds them. An endpoint with a
# finite setup slack is bounded and counted apart, and only the others fail.
set bounded {}
set open_ends {}
foreach name [dict get $found unconstrained] {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  set slack [expr {[llength $object] == 1 ? [get_property $object slack_max] : "INF"}]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    lappend bounded $name
  } else {
    lappend open_ends $name
  }
}
dict set found unconstrained $open_ends
dict set stated unconstrained [expr {[dict get $stated unconstrained] - [llength $bounded]}]
puts $report [format "%-4s %-14s %s" INFO bounded "[llength $bounded] endpoints reached only from unclocked pins, each bounded by set_max_delay"]
listing $bounded
foreach {kind label} {unconstrained "unconstrained endpoints" unclocked "register clock pins without a clock"} {
  set names [dict get $found $kind]
  set count [dict get $stated $kind]
  result $kind [expr {$count == 0 && [llength $names] == 0}] "$count $label in $sdc"
  listing $names
}

# SUPPLY PINS
# Every supply pin of every instance is on a supply net of its own kind: VDD and VSS of the cells,
# VDD!, VDDARRAY! and VSS! of the SRAMs, and the partitions' supply pins at the top.
# Macros are listed first.
set supply_pins 0
set unconnected [dict create 1 {} 0 {}]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $kind} {
      dict lappend unconnected [[$inst getMaster] isBlock] \
        "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
    }
  }
}
set unconnected [concat [dict get $unconnected 1] [dict get $unconnected 0]]
result supplies [expr {$supply_pins > 0 && [llength $unconnected] == 0}] \
  "[llength $unconnected] of $supply_pins supply pins not on a supply net of their kind"
listing $unconnected

# MACROS
# Each macro is placed inside the die, on the manufacturing grid, unrotated, and overlaps no other
# macro and no standard cell.
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend illegal "$name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name lies outside the die"
  }
  foreach corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$grid > 0 && $corner % $grid != 0} {
      lappend illegal "$name is off the manufacturing grid at [ord::dbu_to_microns $corner] um"
      break
    }
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend illegal "$name is rotated ([$inst getOrient])"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [lindex $macros $first]
    set b [lindex $macros $second]
    if {[overlap [$a getBBox] [$b getBBox]]} {
      lappend illegal "[$a getName] overlaps [$b getName]"
    }
  }
}
set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach macro $macros {
    if {[overlap [$inst getBBox] [$macro getBBox]]} {
      incr covered
      if {$covered <= 20} {
        lappend illegal "[$inst getName] lies on [$macro getName]"
      }
    }
  }
}
if {$covered > 20} {
  lappend illegal "and [expr {$covered - 20}] more cells on macros"
}
result macros [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $illegal] faults in [llength $macros] macros"
listing $illegal

close $report
if {$failures > 0} {
  exit 1
}
