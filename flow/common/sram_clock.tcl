# SRAM CLOCK ADVANCE
# An SRAM gives its read data over 5 ns after its clock at the slow corner, so its read registers
# take their clock SRAM_CLOCK_ADVANCE after the SRAM's. Where the tree leaves less, the read
# registers of each leaf net get their clock through one delay cell. Timing is estimated from the
# placement, with the constraints already read.

proc clock_arrival {pin} {
  set ends [find_timing_paths -to $pin -path_delay max]
  if {[llength $ends] == 0} {
    utl::error FLW 931 "no timed path ends at [get_full_name $pin]"
  }
  return [expr {[[lindex $ends 0] target_clk_delay] * 1e9}]
}

# The net one buffer, or two inverters, up the tree from a clock net, or NULL. The top's tree is
# built of inverters in places, so that a step of one cell would turn the clock over: in top runs 20
# and 21 the SRAM's clock moved nowhere, and its read registers were delayed instead.
proc same_phase_upper_net {net} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return NULL
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [[[$driver getInst] findITerm A] getNet]
  }
  if {![string match sg13g2_inv_* $master]} {
    return NULL
  }
  set first [[[$driver getInst] findITerm A] getNet]
  set second [$first getFirstOutput]
  if {$second == "NULL" || ![string match sg13g2_inv_* [[[$second getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$second getInst] findITerm A] getNet]
}

# Registers whose data input an SRAM output reaches, directly or through buffers and inverters
proc read_registers {sram} {
  set found {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master] && [[$load getMTerm] getName] in {D}} {
          lappend found $inst
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

set advance $::env(SRAM_CLOCK_ADVANCE)
set delay_cell $::env(SRAM_CLOCK_DELAY_CELL)
set block [ord::get_db_block]
set delayed 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set sram_arrival [clock_arrival [get_pins "[$sram getName]/A_ADDR\[0\]"]]
  set registers [read_registers $sram]
  if {[llength $registers] == 0} {
    utl::error FLW 932 "no read registers found at [$sram getName]"
  }

  # Where the level's registers must stay balanced, the SRAM first takes its clock from further up
  # the tree, one buffer at a time, instead of its read registers taking theirs later. At the top,
  # delayed read registers were the latest of 19,633 (top run 19: 3.476 ns, the block's skew 0.949 ns).
  if {[info exists ::env(SRAM_CLOCK_EARLY)] && $::env(SRAM_CLOCK_EARLY)} {
    set clock_pin [$sram findITerm A_CLK]
    for {set level 0} {$level < 2} {incr level} {
      set earliest [tcl::mathfunc::min {*}[lmap inst $registers {clock_arrival [get_pins "[$inst getName]/D"]}]]
      if {$earliest - $sram_arrival >= $advance - 0.1} {
        break
      }
      set upper [same_phase_upper_net [$clock_pin getNet]]
      if {$upper == "NULL"} {
        break
      }
      $clock_pin disconnect
      $clock_pin connect $upper
      estimate_parasitics -placement
      set sram_arrival [clock_arrival [get_pins "[$sram getName]/A_ADDR\[0\]"]]
      utl::info FLW 935 [format "%s: clock taken from %s, read registers lead by %.3f ns" [$sram getName] \
        [$upper getName] [expr {$earliest - $sram_arrival}]]
    }
  }

  # Leaf nets of the read registers, with their clock pins
  set leaves [dict create]
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    dict lappend leaves [[$clock_pin getNet] getName] $clock_pin
  }
  dict for {net_name clock_pins} $leaves {
    set latest 0.0
    foreach clock_pin $clock_pins {
      set data_pin [get_pins "[[$clock_pin getInst] getName]/D"]
      set latest [expr {max($latest, [clock_arrival $data_pin])}]
    }
    set lead [expr {$latest - $sram_arrival}]
    if {$lead >= $advance - 0.1} {
      continue
    }
    set pins {}
    foreach clock_pin $clock_pins {
      lappend pins [get_pins "[[$clock_pin getInst] getName]/CLK"]
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name sram_read_delay -net_name sram_read_clock
    incr delayed
    utl::info FLW 933 [format "%s: %d read registers on %s led by %.3f ns, delayed" [$sram getName] \
      [llength $pins] $net_name $lead]
  }
}
utl::info FLW 934 "SRAM read registers: $delayed leaf groups delayed"
estimate_parasitics -placement
