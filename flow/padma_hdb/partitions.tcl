source $::env(FLOW_DIR)/common/macros.tcl

# PARTITIONS
# West to east: u_part0 and u_part1 as drawn, the top logic, then u_part2 and u_part3 mirrored, so that
# every partition's link edge faces the top logic and its lane pins stay on the south edge. The
# partitions are placed with the floorplan, because the lane pins line up with theirs. They fill the
# outline's height inside its margin, which the rows of the core do not reach exactly, so they are
# placed in the database rather than by the macro placer, which keeps macros inside the core.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set margin $::env(OUTLINE_MARGIN)

set partitions [instances_of hdb_partition]
if {[llength $partitions] != 4} {
  utl::error FLW 902 "expected four partitions, found [llength $partitions]"
}
# Each partition's origin sits on the routing grid of Metal1 to Metal5 (0.48 um across, 0.42 um
# along the rows), so that its pins and wires lie on the top's tracks. Off the grid, every wire to a
# link pin needed a jog, which left 247 spacing faults at u_part0's edge in top run 13.
set x_pitch 0.48
set y_pitch 0.42
set width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set west [expr {ceil(($margin + $::env(SEED_COLUMN_WIDTH)) / $x_pitch) * $x_pitch}]
set east [expr {floor(($die_width - $margin - $width) / $x_pitch) * $x_pitch}]
set south [expr {ceil($margin / $y_pitch) * $y_pitch}]
set pair [expr {round($::env(PAIR_CHANNEL) / $x_pitch) * $x_pitch}]
set places [list $west R0 [expr {$west + $width + $pair}] R0 [expr {$east - $width - $pair}] MY $east MY]
foreach inst $partitions {x orientation} $places {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $south]
  $inst setPlacementStatus FIRM
}

# LINK PIN ACCESS
# No cell stands in a strip along each partition's link edge, which faces the top logic, so that the
# wires to the link pins keep their tracks on Metal3. With repair buffers at the pins, top run 15 left
# 338 spacing faults on wires that jogged into the pins.
set strip [ord::microns_to_dbu $::env(LINK_PIN_KEEPOUT)]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$inst getOrient] == "R0"} {
    odb::dbBlockage_create [ord::get_db_block] [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
  } else {
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
  }
}

# SEED LINK COLUMN
# The seed link's register slice stays in a fence between the west edge, where the seed pins are, and
# u_part0, so that the pins reach registers at once.
set block [ord::get_db_block]
if {[$block findRegion seed_link] != "NULL"} {
  return
}
set column [odb::dbRegion_create $block seed_link]
$column setRegionType EXCLUSIVE
odb::dbBox_create $column [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin] \
  [ord::microns_to_dbu [expr {$west - $::env(SEED_COLUMN_GAP)}]] [ord::microns_to_dbu [expr {$::env(OUTLINE_HEIGHT) - $margin}]]
set group [odb::dbGroup_create $column seed_link]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_seed_link.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 905 "no cells of u_seed_link for the seed link column"
}
utl::info FLW 906 "Seed link column: $members cells"
