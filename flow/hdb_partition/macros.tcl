source $::env(FLOW_DIR)/common/macros.tcl

# SRAM ROWS
# The five SRAMs lie as horizontal rows against the outer (west) edge, from the north edge down. Their
# pins are all on the bottom edge, so each pair faces a shared logic channel: the upper macro stays R0
# and the lower one is flipped (MX). The odd macro at the south end faces the lane logic below it.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set pool [instances_of RM_IHPSG13_1P_256x48_*]
set banks [instances_of RM_IHPSG13_1P_256x64_*]
if {[llength $pool] != 1 || [llength $banks] != 4} {
  utl::error FLW 901 "expected one pool SRAM and four bank SRAMs, found [llength $pool] and [llength $banks]"
}
set stack [concat $pool [lreverse $banks]]

set y $core_top
set orientation R0
foreach inst $stack {
  set y [expr {$y - [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  if {$orientation == "R0"} {
    set y [expr {$y - $::env(SRAM_CHANNEL)}]
    set orientation MX
  } else {
    set y [expr {$y - $::env(SRAM_BACK_GAP)}]
    set orientation R0
  }
}

# KEEP-OUTS
# A halo on every side of each SRAM, widened on the east side to the gap that separates the rows from
# the lookup column.
set halo $::env(SRAM_HALO)
foreach inst $stack {
  keep_out_around $inst $halo $halo $::env(SRAM_COLUMN_GAP) $halo
}
