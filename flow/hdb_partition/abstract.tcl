# ABSTRACT
# The top level routes over the partition only in the Metal5 bands. Every other routing layer up to
# Metal5 is closed, short of the die edge where the pins are, and the bands show their real shapes:
# the SRAM supply stripes.
source $::env(FLOW_DIR)/hdb_partition/rows.tcl

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set edge [ord::microns_to_dbu $::env(ABSTRACT_PIN_EDGE)]
set left [expr {[$die xMin] + $edge}]
set right [expr {[$die xMax] - $edge}]
set bottom [expr {[$die yMin] + $edge}]
set top [expr {[$die yMax] - $edge}]

foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
}

set metal5 [$tech findLayer Metal5]
set from $bottom
foreach row [sram_rows] {
  lassign $row band_bottom band_top
  if {$band_bottom > $from} {
    odb::dbObstruction_create $block $metal5 $left $from $right $band_bottom
  }
  set from $band_top
}
odb::dbObstruction_create $block $metal5 $left $from $right $top

# Shapes are written as they are: merged, the via pads over the lookup column would close the bands.
write_abstract_lef -bloat_factor 0 $::env(VIEW_LEF)
