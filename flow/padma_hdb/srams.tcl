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
