proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads pins evenly over a stretch of one die edge, in the order given
proc spread_pins {names edge from to layer} {
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      bottom {
        set location [list $position [ord::dbu_to_microns [$die yMin]]]
      }
      top {
        set location [list $position [ord::dbu_to_microns [$die yMax]]]
      }
      left {
        set location [list [ord::dbu_to_microns [$die xMin]] $position]
      }
      right {
        set location [list [ord::dbu_to_microns [$die xMax]] $position]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Lays groups of pins end to end along an edge, each over a stretch in proportion to its pin count
proc spread_groups {groups edge from to layer} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set start $from
  foreach group $groups {
    set end [expr {$start + ($to - $from) * [llength $group] / double($total)}]
    spread_pins $group $edge $start $end $layer
    set start $end
  }
}
