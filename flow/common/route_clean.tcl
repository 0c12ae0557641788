# LEFTOVER ROUTING VIOLATIONS
# Where detailed routing ends with violations, the nets that it names lose their wires and are
# routed again from fresh global routes, up to two times, where they are few. An ECO's detailed routing on partition
# run 14 stopped with 10 violations over an SRAM row, 7 of them shorts, which its last iterations no
# longer reduced.
# The router stops routing after several starts in a row that end with as many violations, until
# its seed or the time it is given changes, and then only counts. Top run 16's ECO found it so from the
# routed database on, and left the nets that its rounds had unwired without wires: 666 violations
# after fill, 78 shorts at sign-off. Each detailed routing in the ECO therefore has a seed of its own.
set ::route_seed 0
proc route_again {report} {
  incr ::route_seed
  detailed_route -droute_end_iter 64 -verbose 1 -or_seed $::route_seed -output_drc $report
}

proc violation_nets {report} {
  set nets [dict create]
  if {![file exists $report]} {
    return {}
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
  }
  close $stream
  return [dict keys $nets]
}

# ECO_CLEAN_PASSES, where set, bounds the clean-ups (two by default; none at 0).
proc clean_route {report} {
  set block [ord::get_db_block]
  drt::check_drc -output_file $report
  set passes 2
  if {[info exists ::env(ECO_CLEAN_PASSES)] && $::env(ECO_CLEAN_PASSES) ne ""} {
    set passes $::env(ECO_CLEAN_PASSES)
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set names [violation_nets $report]
    if {[llength $names] == 0} {
      return
    }
    # Many nets at once are a congestion that this cannot mend: top run 16 left 630, whose rerouting
    # started from 9,762 violations.
    if {[llength $names] > 40} {
      utl::info FLW 945 "Route clean-up skipped: [llength $names] nets with violations"
      return
    }
    global_route -start_incremental
    set count 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    utl::info FLW 944 "Route clean-up $pass: $count nets with violations routed again"
    global_route -end_incremental
    route_again $report
  }
}
