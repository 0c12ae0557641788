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
