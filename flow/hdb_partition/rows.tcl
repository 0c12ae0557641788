# Vertical extents of the SRAM rows, which the Metal5 bands span
proc sram_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $rows]
}
