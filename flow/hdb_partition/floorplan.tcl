# DIE AND CORE
# The outline is frozen (doc/floorplan.rst derives it). Its core must still hold an SRAM row, its
# keep-out and the lookup column, and give the synthesized standard cells no more than the planned
# utilization of the area that the SRAMs and their keep-outs leave.
source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]
set halo $::env(SRAM_HALO)
set pin_halo $::env(SRAM_PIN_HALO)
set end_halo $::env(SRAM_END_HALO)
set cell_area 0.0
set macro_area 0.0
set widest_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $end_halo) * ($height + $halo + $pin_halo)}]
    set widest_macro [expr {max($widest_macro, $width)}]
  } else {
    # A flop counts at the size of its scan twin, which replaces it after the floorplan.
    if {[dict exists $::scan_twins [$master getName]]} {
      set width [ord::dbu_to_microns [[[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]] getWidth]]
    }
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

set margin $::env(FLOORPLAN_MARGIN)
set die_width $::env(DIE_WIDTH)
set core_height [expr {$::env(FLOORPLAN_HEIGHT) - 2 * $margin}]
set core_width [expr {$die_width - 2 * $margin}]
set least_width [expr {$widest_macro + 2 * $end_halo + $::env(SRAM_WEST_GAP) + $::env(LOOKUP_COLUMN_WIDTH)}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
if {$core_width < $least_width || $utilization > $::env(FLOORPLAN_UTILIZATION)} {
  utl::error FLW 908 [format "frozen core %.2f um wide for at least %.2f um, %.1f%% utilization for at most %s%%" \
    $core_width $least_width $utilization $::env(FLOORPLAN_UTILIZATION)]
}
set ::env(DIE_AREA) [list 0 0 $die_width $::env(FLOORPLAN_HEIGHT)]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$::env(FLOORPLAN_HEIGHT) - $margin}]]
puts [format "Floorplan: cells %.0f um2, macros with keep-outs %.0f um2, utilization %.1f%%, die %.2f x %.2f um" \
  $cell_area $macro_area $utilization $die_width $::env(FLOORPLAN_HEIGHT)]
