# DIE AND CORE
# The height is the outline's. Four partitions of fixed size sit in a row with the top logic in the
# middle, channels between them. The top logic's width gives its own standard cells the planned
# utilization in the area that its SRAMs and their keep-outs leave, and never less than the SRAM
# column with a column of link registers on each side.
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
  if {[$master getName] == "hdb_partition"} {
    set partition_width $width
  } elseif {[$master isBlock]} {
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

set margin $::env(OUTLINE_MARGIN)
set channel $::env(PARTITION_CHANNEL)
set core_height [expr {$::env(OUTLINE_HEIGHT) - 2 * $margin}]
set free_area [expr {$cell_area / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
set logic_width [expr {($free_area + $macro_area) / $core_height}]
set least_width [expr {$widest_macro + 2 * $halo + 2 * $::env(LINK_COLUMN_WIDTH)}]
set logic_width [expr {max($logic_width, $least_width)}]

# Whole sites
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found != "NULL"} {
    set site [ord::dbu_to_microns [$found getWidth]]
  }
}
set logic_width [expr {ceil($logic_width / $site) * $site}]
set die_width [expr {2 * $margin + $::env(SEED_COLUMN_WIDTH) + 4 * $partition_width + 4 * $channel + $logic_width}]
set ::env(DIE_AREA) [list 0 0 $die_width $::env(OUTLINE_HEIGHT)]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$::env(OUTLINE_HEIGHT) - $margin}]]
puts [format "Floorplan: top cells %.0f um2, macros with keep-outs %.0f um2, top logic %.2f um wide, die %.2f x %.2f um" \
  $cell_area $macro_area $logic_width $die_width $::env(OUTLINE_HEIGHT)]
