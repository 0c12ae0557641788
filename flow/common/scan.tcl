# Scan twin of each flop of the kit
set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 910 "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Clock port at the root of a clock pin. The trace passes buffers, clock gates and the test clock
# multiplexers, whose functional input (A0) names the domain.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {A0 CLK A} {
      set input [$inst findITerm $pin]
      if {$input != "NULL"} {
        set next $input
        break
      }
    }
    if {$next == "NULL"} {
      utl::error FLW 911 "clock of [[$iterm getInst] getName] passes [$inst getName], which the trace does not know"
    }
    set net [$next getNet]
  }
  utl::error FLW 912 "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no port"
}

proc unit_in_micron {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [unit_in_micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [unit_in_micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Place a new cell at a point, to be legalized by the detailed placement that follows
proc place_near {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Removes a net that nothing reads any more, with its driver where that is a tie cell or buffer,
# and so on back through the buffer's input.
proc remove_dead_net {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver == "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_net $input
  }
}
