# LAYER PARASITICS FOR ESTIMATES AND EXTRACTION
# Sign-off extracts with the kit's rules and then gives the wire capacitance of the slow corner 12%
# more and that of the fast corner 12% less (the C_UNIT of its parasitics files), and counts each via
# with the technology LEF's resistance. The flow's estimates take the same: the platform's per-layer
# figures for every corner, then each corner's capacitance scaled, and the LEF's cut resistances in
# place of the platform's 2 ohm, which the extraction reads from the database too.
# Partition run 13 showed the cost of leaving them out: the timing ECO read +0.028 ns after its
# repairs, and sign-off -0.402 ns on the same routing.
source $::env(FLOW_DIR)/common/corners.tcl

set rc_script $::env(PLATFORM_DIR)/setRC.tcl
source $rc_script

# Cut resistances from the technology LEF, in ohm; the session's unit is kilo-ohm.
# A level may keep the LEF's resistance to some cut layers in its estimates before routing
# (ESTIMATE_VIA_LAYERS); the others then keep the platform's values. Extractions set every layer.
set cut_resistances [lef_cut_resistances $::env(TECH_LEF)]
if {[info exists ::env(ESTIMATE_VIA_LAYERS)] && [string trim $::env(ESTIMATE_VIA_LAYERS)] != ""} {
  set cut_resistances [dict filter $cut_resistances script {cut ohms} {expr {$cut in $::env(ESTIMATE_VIA_LAYERS)}}]
}
dict for {cut ohms} $cut_resistances {
  set cut_layer [[ord::get_db_tech] findLayer $cut]
  if {$cut_layer != "NULL"} {
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
    $cut_layer setResistance $ohms
  }
}

# Scaled capacitance of each corner that the session has
set corners [lmap corner [sta::corners] { $corner name }]
set stream [open $rc_script]
set rc_lines [split [read $stream] "\n"]
close $stream
foreach corner $corners {
  if {![dict exists $::corner_cap_factors $corner]} {
    continue
  }
  set factor [dict get $::corner_cap_factors $corner]
  foreach line $rc_lines {
    if {![regexp {^\s*set_(layer|wire)_rc\s} $line] || [regexp {\s-via\s} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set at [lsearch -exact $words -capacitance]
    if {$at >= 0} {
      lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $factor}]
    }
    {*}$words -corner $corner
  }
}

# Where the make flow gives extraction rules with the slow corner's capacitance (flow/scale_rules.py),
# estimates follow them instead, and so foretell what sign-off will extract. On partition run 14's
# routed database, placement estimates read +0.000 ns of setup slack with the layer values and
# -0.289 ns with the rules; its extraction read -0.563 ns, and sign-off -0.511 ns.
if {[info exists ::env(SLOW_RULES)] && $::env(SLOW_RULES) != ""} {
  source $::env(PNR_ESTIMATES)
  forecast_extraction $::env(SLOW_RULES)
}
