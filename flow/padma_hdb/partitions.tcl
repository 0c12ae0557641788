source $::env(FLOW_DIR)/common/macros.tcl

# PARTITIONS
# West to east: u_part0 and u_part1 as drawn, the top logic, then u_part2 and u_part3 mirrored, so that
# every partition's link edge faces the top logic and its lane pins stay on the south edge. The
# partitions are placed with the floorplan, because the lane pins line up with theirs. They fill the
# outline's height inside its margin, which the rows of the core do not reach exactly, so they are
# placed in the database rather than by the macro placer, which keeps macros inside the core.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set margin $::env(OUTLINE_MARGIN)
set channel $::env(PARTITION_CHANNEL)

set partitions [instances_of hdb_partition]
if {[llength $partitions] != 4} {
  utl::error FLW 902 "expected four partitions, found [llength $partitions]"
}
set width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set places [list $margin R0 [expr {$margin + $width + $channel}] R0 \
  [expr {$die_width - $margin - 2 * $width - $channel}] MY [expr {$die_width - $margin - $width}] MY]
foreach inst $partitions {x orientation} $places {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $margin]
  $inst setPlacementStatus FIRM
}
