# Hand-off files of a routed level: netlist, DEF and constraints. The parasitics of each corner are
# extracted from the DEF in the next step.
read_db $::env(FINAL_DB)
set name $::env(FINAL_NAME)
set folder $::env(FINAL_DIR)

write_verilog $folder/$name.v
write_verilog -include_pwr_gnd $folder/$name.pg.v
write_def $folder/$name.def
file copy -force $::env(FINAL_SDC) $folder/$name.sdc
