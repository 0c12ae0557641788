# UPPER LAYERS OVER THE CANDIDATE STORES
# Wires that cross the SRAM column go over the stores on Metal5 and TopMetal1, among the stores'
# Metal5 supply stripes and their vias up to the TopMetal1 straps. Global routing counted the full
# capacity there, and detailed routing of top run 45 stopped with its violations over the stores
# (71 after detailed routing, most over engine 3's upper store, and 430 after the ECO's edits there).
# Global routing therefore gets only part of those layers' capacity over each store
# (SRAM_ROUTE_ADJUSTMENT), and leads the other wires round the column.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_1P_64x64_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  foreach layer {Metal5 TopMetal1} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment $::env(SRAM_ROUTE_ADJUSTMENT)
  }
}
