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
