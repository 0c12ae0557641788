# Netlist and estimated parasitics of a database with its clock tree, for timing before the level is
# routed. Wires are estimated from the placement with the platform's layer values.
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)

# The estimate routes clock nets on their own layers, so the clocks must be known.
set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

source $::env(ESTIMATE_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
