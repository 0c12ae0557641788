# Parasitics of a routed level, extracted by OpenROAD from the level's final DEF with the kit's rules,
# as sign-off extracts them. The router's own extraction read the partition's net capacitance about 4%
# higher on the same routing (partition run 33), so views written from it missed where sign-off meets.
source $::env(FLOW_DIR)/common/corners.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The LEF's cut resistances, as sign-off counts them
dict for {cut ohms} [lef_cut_resistances $::env(TECH_LEF)] {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set base $::env(EXTRACT_DIR)/$::env(EXTRACT_NAME)
dict for {corner file} [write_corner_spefs $base {slow fast typ}] {
  file rename -force $file ${base}_$corner.spef
}
file delete $base.spef
