# DIE AND CORE
# The outline is frozen (doc/floorplan.rst derives it). The top logic takes what the seed link column,
# the four partitions and their channels leave of the die's width, and must still give its own
# standard cells no more than the planned utilization of the area that its SRAMs and their keep-outs
# leave.
source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]
set halo $::env(SRAM_HALO)
set pin_halo $::env(SRAM_PIN_HALO)
set end_halo $::env(SRAM_END_HALO)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master getName] == "hdb_partition"} {
    set partition_width $width
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $end_halo) * ($height + $halo + $pin_halo)}]
  } else {
    # A flop counts at the size of its scan twin, which replaces it after the floorplan.
    if {[dict exists $::scan_twins [$master getName]]} {
      set width [ord::dbu_to_microns [[[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]] getWidth]]
    }
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

set margin $::env(OUTLINE_MARGIN)
set die_width $::env(DIE_WIDTH)
set core_height [expr {$::env(OUTLINE_HEIGHT) - 2 * $margin}]
set logic_width [expr {$die_width - 2 * $margin - $::env(SEED_COLUMN_WIDTH) - 4 * $partition_width \
  - 2 * $::env(PAIR_CHANNEL) - 2 * $::env(PARTITION_CHANNEL)}]
set utilization [expr {100.0 * $cell_area / ($logic_width * $core_height - $macro_area)}]
if {$utilization > $::env(FLOORPLAN_UTILIZATION)} {
  utl::error FLW 907 [format "top logic at %.1f%% utilization in the frozen die, planned at most %s%%" \
    $utilization $::env(FLOORPLAN_UTILIZATION)]
}
set ::env(DIE_AREA) [list 0 0 $die_width $::env(OUTLINE_HEIGHT)]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$::env(OUTLINE_HEIGHT) - $margin}]]
puts [format "Floorplan: top cells %.0f um2, macros with keep-outs %.0f um2, top logic %.2f um wide at %.1f%%, die %.2f x %.2f um" \
  $cell_area $macro_area $logic_width $utilization $die_width $::env(OUTLINE_HEIGHT)]
