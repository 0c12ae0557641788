# STRONG DRIVE ON LONG NETS
# A driver on a path that misses setup by more than the margin, whose output slew at the slow corner
# exceeds the limit, gets a buffer beside it that drives its whole net. The router's repair of the
# routed database left such nets on partition run 38's worst paths: a read register's data net of
# 330 fF at 1.04 ns of slew and a gate's net of 310 fF at 0.98 ns, which gave 1.6 ns to two stages.
# Returns the names of the nets that took a buffer, at most count of them, worst path first.
proc strong_drive {margin slew cell count} {
  set block [ord::get_db_block]
  set chosen {}
  set seen [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] != "output" || [get_property $pin is_port]} {
        continue
      }
      set pin_slew [get_property $pin slew_max]
      if {![string is double -strict $pin_slew] || $pin_slew <= $slew} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set net_name [get_full_name $net]
      if {[dict exists $seen $net_name]} {
        continue
      }
      dict set seen $net_name 1
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set db_net [$block findNet $net_name]
      if {$inst == "NULL" || $db_net == "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]
          || [$db_net getSigType] != "SIGNAL" || [llength [$db_net getBTerms]] > 0 || [sta::is_clock $pin]} {
        continue
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -net $net_name -buffer_name drive \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      utl::info FLW 976 [format "Strong drive: %s (slew %.3f ns, path slack %.3f ns) takes %s" \
        $net_name $pin_slew [get_property $path slack] $cell]
      lappend chosen $net_name
      if {[llength $chosen] >= $count} {
        return $chosen
      }
    }
  }
  return $chosen
}

# STRONG DRIVE INTO SRAM INPUTS
# An SRAM's input pins allow less slew than the cells' (0.595 ns at the slow corner, 0.476 ns at the
# typical and 0.38 ns at the fast), and the fast corner's limit binds first: on top run 44 an engine
# SRAM's write data read 0.759, 0.650 and 0.558 ns at the three corners, where the fast slew was 0.74
# of the slow one against a limit of 0.64 of it. A pin of a macro whose master matches the pattern,
# with a slow-corner slew over the bound, gets a buffer of the given cell beside its net's driver,
# which then drives the whole net, as above; where the driver is already of that cell, the wire is the
# slow part, and a buffer beside the pin drives that pin alone. Returns the names of the nets that took
# a buffer.
proc macro_drive {pattern slew cell} {
  set block [ord::get_db_block]
  set chosen {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set db_net [$iterm getNet]
      if {![$iterm isInputSignal] || $db_net == "NULL" || [$db_net getSigType] != "SIGNAL" || [$db_net isDoNotTouch]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin == "" || [sta::is_clock $pin]} {
        continue
      }
      set pin_slew [get_property $pin slew_max]
      if {![string is double -strict $pin_slew] || $pin_slew <= $slew} {
        continue
      }
      set net_name [$db_net getName]
      if {[dict exists $seen $net_name]} {
        continue
      }
      dict set seen $net_name 1
      set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
      set driver_inst "NULL"
      if {[llength $driver] == 1 && ![get_property $driver is_port]} {
        set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      }
      if {$driver_inst == "NULL" || [[$driver_inst getMaster] isBlock] || [llength [$db_net getBTerms]] > 0} {
        utl::info FLW 979 [format "Macro drive: %s (slew %.3f ns) has no cell driver to buffer" [get_full_name $pin] $pin_slew]
        continue
      }
      if {[[$driver_inst getMaster] getName] == $cell} {
        # The net's wire itself is slow: a second buffer beside the SRAM pin drives the pin alone.
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name macro_drive \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        utl::info FLW 979 [format "Macro drive: %s (slew %.3f ns), already driven by %s, takes one at the pin" \
          [get_full_name $pin] $pin_slew $cell]
        lappend chosen $net_name
        dict unset seen $net_name
        continue
      }
      lassign [$driver_inst getLocation] x y
      insert_buffer -buffer_cell $cell -net $net_name -buffer_name macro_drive \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      utl::info FLW 979 [format "Macro drive: %s (slew %.3f ns at %s) takes %s" $net_name $pin_slew [get_full_name $pin] $cell]
      lappend chosen $net_name
    }
  }
  return $chosen
}
