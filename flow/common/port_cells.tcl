# PORT CELLS
# Each port's buffer goes beside its pin, and each output's buffer gets the drive of the next level's
# net. Placement had left the buffer of ts_filled 940 um from its pin (partition run 18), so the pin
# carried 339 fF of the partition's own wire into the top, whose net then loaded a buf_1 with 345 fF.
# Each input also gets an antenna diode beside its pin, which the abstract declares, so that the top
# level's wires into the pin are protected where the top has no room for a diode of its own.
set block [ord::get_db_block]
set core [$block getCoreArea]
set output_buffer [[ord::get_db] findMaster $::env(PORT_OUTPUT_BUFFER)]
set diode [[ord::get_db] findMaster $::env(PORT_DIODE)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc port_site {bterm master} {
  upvar core core row_height row_height
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $row_height / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  return [list $x $y]
}

set moved 0
set resized 0
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[string match clkbuf* [[$iterm getInst] getName]]} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  set direction [$bterm getIoType]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    if {$direction == "OUTPUT" && [$inst getMaster] != $output_buffer} {
      $inst swapMaster $output_buffer
      incr resized
    }
    $inst setLocation {*}[port_site $bterm [$inst getMaster]]
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$direction == "INPUT"} {
    set cell [odb::dbInst_create $block $diode port_diode_$diodes]
    [$cell findITerm A] connect $net
    $cell setLocation {*}[port_site $bterm $diode]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    incr diodes
  }
}
global_connect
utl::info FLW 954 "Port buffers moved to their pins: $moved, outputs resized: $resized, input diodes: $diodes"
