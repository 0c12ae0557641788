# Instances of a master name pattern, in name order
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Placement blockage over a box in microns
proc keep_out {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

# Placement blockage over an instance and a margin on each side, in microns
proc keep_out_around {inst west south east north} {
  set box [$inst getBBox]
  keep_out [expr {[ord::dbu_to_microns [$box xMin]] - $west}] [expr {[ord::dbu_to_microns [$box yMin]] - $south}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $east}] [expr {[ord::dbu_to_microns [$box yMax]] + $north}]
}

# Removes the rows inside a box in microns, keeping each row's pieces on either side of it
proc cut_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set left [ord::microns_to_dbu $x1]
  set bottom [ord::microns_to_dbu $y1]
  set right [ord::microns_to_dbu $x2]
  set top [ord::microns_to_dbu $y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    set start [$box xMin]
    set west_sites [expr {max(0, ($left - $start) / $step)}]
    set east_start [expr {$start + max(0, ($right - $start + $step - 1) / $step) * $step}]
    set east_sites [expr {max(0, ([$box xMax] - $east_start) / $step)}]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}
