# Hand-off files of a routed level: netlist, DEF, constraints and the parasitics of each corner.
# The kit's extraction rules hold one process model, so both corners take the same parasitics.
read_db $::env(FINAL_DB)
set name $::env(FINAL_NAME)
set folder $::env(FINAL_DIR)

write_verilog $folder/$name.v
write_def $folder/$name.def
file copy -force $::env(FINAL_SDC) $folder/$name.sdc

# A layout that still has shorts is extracted too, so that its timing can be read.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules -allow_connection_faults
foreach corner {slow fast typ} {
  write_spef $folder/${name}_$corner.spef
}
