source $::env(FLOW_DIR)/common/macros.tcl

# SRAM COLUMN
# The candidate stores stand in one column in the middle of the top logic, one pair of macros per
# engine. The pins are on the bottom edge, so the lower macro of a pair is flipped (MX) and both pin
# rows face the pair's channel, which holds that engine's logic. The pairs go from the north edge down
# in engine order, as the partitions' link pins do (engine 0's at the top of the link edge): with
# engine 0's pair at the south, as in top run 16, each engine's logic lay at its link pins, one to
# three pairs away from its stores, and their read data crossed the column's west side, where global
# routing left 4,242 gcells over capacity.
set partitions [instances_of hdb_partition]
set west_end [ord::dbu_to_microns [[[lindex $partitions 1] getBBox] xMax]]
set east_start [ord::dbu_to_microns [[[lindex $partitions 2] getBBox] xMin]]
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]

set srams [instances_of RM_IHPSG13_1P_64x64_*]
set pairs {}
foreach {lower upper} $srams {
  set pairs [linsert $pairs 0 $lower $upper]
}
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set halo $::env(SRAM_HALO)
set pin_halo $::env(SRAM_PIN_HALO)
set end_halo $::env(SRAM_END_HALO)
set x [expr {($west_end + $east_start - $sram_width) / 2}]
set y [expr {$core_bottom + $halo}]
foreach {lower upper} $pairs {
  place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX
  set y [expr {$y + $sram_height + $::env(SRAM_CHANNEL)}]
  place_macro -macro_name [$upper getName] -location [list $x $y] -orientation R0
  set y [expr {$y + $sram_height + $::env(SRAM_BACK_GAP)}]
  foreach inst [list $lower $upper] {
    $inst setPlacementStatus FIRM
  }
  # KEEP-OUTS
  # SRAM_PIN_HALO on the pin edge, which faces the pair's channel, SRAM_END_HALO at the ends, where the
  # channel's wires leave, and SRAM_HALO on the back
  keep_out_around $lower $end_halo $halo $end_halo $pin_halo
  keep_out_around $upper $end_halo $pin_halo $end_halo $halo
}

# GAPS BETWEEN THE PAIRS
# The rows in the gap between one pair's upper store and the next pair's lower store (SRAM_BACK_GAP
# less the back keep-outs) lie between two stores' backs, far from either channel: in top run 45 the
# placer put engine 2's slot logic there, whose wires left over the stores on Metal5 and TopMetal1,
# where detailed routing stopped with 71 violations. A soft blockage keeps the global placer out of
# each gap; the wires through it stay free, and legalization and repair may still use its rows.
set block [ord::get_db_block]
set uppers {}
set lowers {}
foreach {lower upper} $pairs {
  lappend lowers $lower
  lappend uppers $upper
}
foreach upper $uppers {
  set top [[$upper getBBox] yMax]
  foreach lower $lowers {
    set bottom [[$lower getBBox] yMin]
    if {$bottom > $top && $bottom - $top <= [ord::microns_to_dbu [expr {$::env(SRAM_BACK_GAP) + 0.01}]]} {
      set gap [odb::dbBlockage_create $block [[$upper getBBox] xMin] $top [[$upper getBBox] xMax] $bottom]
      $gap setSoft
      utl::info FLW 983 [format "Soft placement blockage between %s and %s" [$upper getName] [$lower getName]]
    }
  }
}
