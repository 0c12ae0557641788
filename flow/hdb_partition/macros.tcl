source $::env(FLOW_DIR)/common/macros.tcl

# SRAM ROWS
# The five SRAMs lie as horizontal rows against the outer (west) edge, from the north edge down, all
# unflipped. Their pins are all on the bottom edge, so each SRAM faces a logic channel of its own below
# it, which holds its arbiter and its read and write registers. Every wire of the channel leaves at its
# east end, because the SRAMs block Metal1 and Metal3 and the Metal5 bands over them belong to the top
# level, so a channel serves one SRAM only. The lowest SRAM faces the lane logic.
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
foreach inst $stack {
  set y [expr {$y - [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_left + $::env(SRAM_WEST_GAP)}] $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {$y - $::env(SRAM_CHANNEL)}]
}

# KEEP-OUTS
# The south edge, which holds every pin, keeps SRAM_PIN_HALO for the channel's wires into the pins,
# and its rows go too, so that no cell or rail stands there. The west and east ends keep SRAM_END_HALO
# for the channels' wires that leave round them, and the north edge SRAM_HALO, which the tapcell step's
# row cut matches.
set halo $::env(SRAM_HALO)
set pin_halo $::env(SRAM_PIN_HALO)
set end_halo $::env(SRAM_END_HALO)
foreach inst $stack {
  keep_out_around $inst $end_halo $pin_halo $end_halo $halo
  set box [$inst getBBox]
  cut_rows_in [expr {[ord::dbu_to_microns [$box xMin]] - $end_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $pin_halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $end_halo}] [ord::dbu_to_microns [$box yMin]]
}

# READ REGISTERS
# An SRAM's read data leaves 5.4 ns after its clock at the slow corner, so its registers must sit at
# its pins. Left alone, the placer draws them towards the lookup ports that read them. Each SRAM's
# read registers are fenced into a strip along its pin edge, outside its keep-out.
set block [ord::get_db_block]
foreach inst $stack {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y2 [expr {[$box yMin] - [ord::microns_to_dbu $pin_halo]}]
  set y1 [expr {$y2 - [ord::microns_to_dbu $::env(SRAM_READ_DEPTH)]}]
  set name "[$inst getName]_read"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getMaster] != [$inst getMaster] && [[$load getMTerm] getName] == "D"} {
        $group addInst [$load getInst]
        incr members
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 907 "no read registers found at [$inst getName]"
  }
  utl::info FLW 908 "[$inst getName]: $members read registers fenced at its pins"
}

