# METAL5 BANDS
# The top level routes the outer partition's links across this one on Metal5, over the SRAM rows. Our
# own signal wires stay off Metal5 in a band over each row, across the full width: global routing gets
# no Metal5 capacity there, so detailed routing gets no guides there. Only the SRAM supply stripes run
# in the bands. The bands are not obstructions, because the stacked vias from the rails to TopMetal1
# pass through Metal5 over the lookup column.
source $::env(FLOW_DIR)/hdb_partition/rows.tcl

set die [[ord::get_db_block] getDieArea]
foreach row [sram_rows] {
  lassign $row bottom top
  set_global_routing_region_adjustment [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns $bottom] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $top]] -layer Metal5 -adjustment 1.0
}
