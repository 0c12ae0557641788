proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# LIBRARIES
# The first Liberty file sets the units, so the standard cells come first and the macros after them.
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [env_list SYNTH_LEFS] {
  read_lef $lef
}

# Cells that synthesis must not choose: scan flops (scan is inserted in layout), latches, three-state
# drivers, delay cells kept for hold repair, and the platform's own exclusions.
set_dont_use -quiet {
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_dlygate*
  sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# RTL
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}[env_list SYNTH_FILES]
foreach module [env_list SYNTH_BLACKBOXES] {
  read_rtl -blackbox $module
}

# RULES
# Registers keep the names and polarity of the RTL, so that equivalence and the sign-off register
# checks pair them, and constant or duplicate registers are not merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates are instantiated by hand and stay as written, also where the enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages stages

# RESULTS
write_netlist netlist.v
report_results > results.txt
report_cell_usage > cells.txt
report_estimate > estimate.txt
write_register_record registers.tsv
