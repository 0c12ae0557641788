# Hand-off files of a routed level: netlist, DEF, constraints and the parasitics of each corner.
# The kit's extraction rules hold one process model; each corner's file carries its capacitance
# factor, and the vias the technology LEF's resistance.
source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(FINAL_DB)
set name $::env(FINAL_NAME)
set folder $::env(FINAL_DIR)

write_verilog $folder/$name.v
write_verilog -include_pwr_gnd $folder/$name.pg.v
write_def $folder/$name.def
file copy -force $::env(FINAL_SDC) $folder/$name.sdc

# A layout that still has shorts is extracted too, so that its timing can be read.
dict for {cut ohms} [lef_cut_resistances $::env(TECH_LEF)] {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -allow_connection_faults
dict for {corner file} [write_corner_spefs $folder/$name {slow fast typ}] {
  file rename -force $file $folder/${name}_$corner.spef
}
file delete $folder/$name.spef
