# DIE AND CORE
# The height is fixed by the neighbours' pitch. The width gives the standard cells of the synthesized
# netlist the planned utilization in the core area that the SRAMs and their keep-outs leave, and never
# less than an SRAM row, its keep-out and the lookup column.
source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]
set halo $::env(SRAM_HALO)
set cell_area 0.0
set macro_area 0.0
set widest_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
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
set core_height [expr {$::env(FLOORPLAN_HEIGHT) - 2 * $margin}]
set free_area [expr {$cell_area / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
set core_width [expr {($free_area + $macro_area) / $core_height}]
set least_width [expr {$widest_macro + 2 * $halo + $::env(SRAM_WEST_GAP) + $::env(LOOKUP_COLUMN_WIDTH)}]
set core_width [expr {max($core_width, $least_width)}]

# Whole sites, so that the mirrored copies at the top land on the same grid
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found != "NULL"} {
    set site [ord::dbu_to_microns [$found getWidth]]
  }
}
set die_width [expr {ceil(($core_width + 2 * $margin) / $site) * $site}]
set ::env(DIE_AREA) [list 0 0 $die_width $::env(FLOORPLAN_HEIGHT)]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$::env(FLOORPLAN_HEIGHT) - $margin}]]
puts [format "Floorplan: cells %.0f um2, macros with keep-outs %.0f um2, die %.2f x %.2f um" \
  $cell_area $macro_area $die_width $::env(FLOORPLAN_HEIGHT)]
