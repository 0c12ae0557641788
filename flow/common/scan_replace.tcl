# SCAN FLOPS
# Every flop becomes its scan twin under the same name, with its scan enable on scan_en. This runs
# before the power grid, which the swap would not survive. The scan inputs are joined into chains
# after global placement.
source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]
set scan_enable [port_net scan_en]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $::scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set placed [$inst isPlaced]
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$placed} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus PLACED
  }
}

# Any flop left without a twin would break the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]} {
    utl::error FLW 913 "[$inst getName] ($master) has no scan twin"
  }
}
utl::info FLW 914 "Scan: [llength $flops] flops replaced by their scan twins"
