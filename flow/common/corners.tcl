# CORNER PARASITICS
# Factors on extracted and estimated wire capacitance at each corner, as sign-off's parasitics files
# give them (C_UNIT 1.12 PF slow, 1 PF typical, 0.88 PF fast).
set ::corner_cap_factors {slow 1.12 typ 1.0 fast 0.88}

# Resistance of each cut layer in ohm, as the technology LEF gives it; commented lines are skipped.
proc lef_cut_resistances {lef} {
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set cuts [dict create]
  foreach {whole name body} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1} $text] {
    if {![regexp {\n\s*TYPE\s+CUT\s*;} "\n$body"]} {
      continue
    }
    foreach line [split $body "\n"] {
      if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cuts $name $ohms
      }
    }
  }
  if {[dict size $cuts] == 0} {
    error "no cut resistance found in $lef"
  }
  return $cuts
}

# Writes the session's extracted parasitics once, and one copy for each corner with its capacitance
# factor in the header's unit. Returns the corner files as a dict.
proc write_corner_spefs {base corners} {
  write_spef $base.spef
  set files [dict create]
  foreach corner $corners {
    set factor [dict get $::corner_cap_factors $corner]
    set file $base.$corner.spef
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $factor PF/" $base.spef > $file
    if {[catch {exec grep -m1 -x "\\*C_UNIT $factor PF" $file}]} {
      error "the parasitics file $base.spef has no C_UNIT line of 1 PF to scale"
    }
    dict set files $corner $file
  }
  return $files
}
