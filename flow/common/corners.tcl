# CORNER PARASITICS
# Factors on extracted and estimated wire capacitance at each corner, as sign-off's parasitics files
# give them (C_UNIT 1.12 PF slow, 1 PF typical, 0.88 PF fast).
set ::corner_cap_factors {slow 1.12 typ 1.0 fast 0.88}

# Resistance of each cut layer in ohm, as the technology LEF gives it; commented lines are skipped.
# The LEF is read line by line: a regular expression over the whole text, in Tcl's engine, took its
# greed from the first quantifier and ran over several layers, so that only Cont and Via1 were found,
# and Via2 to TopVia2 kept the platform's 2, 0.4 and 0.22 ohm where sign-off counts 20, 4.0 and 2.2.
proc lef_cut_resistances {lef} {
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set cuts [dict create]
  set layer ""
  set is_cut 0
  foreach line $lines {
    set line [regsub {#.*$} $line ""]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set is_cut 0
    } elseif {$layer != "" && [regexp "^\\s*END\\s+[string map {. \\.} $layer]\\s*$" $line]} {
      set layer ""
    } elseif {$layer != "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set is_cut 1
    } elseif {$layer != "" && $is_cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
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
