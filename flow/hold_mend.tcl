# Pupuke-DBF hold mending
# Put delay buffers at the load pins of the hold misses that repair_timing leaves, where setup has room for them.
proc mend_hold {parasitics rounds} {
  set mended 0
  set buffer_master BUFx2_ASAP7_75t_R
  set step_ps 10.0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0]
    if {[llength $paths] == 0} {
      break
    }

    # Read every miss before the first edit, because an edit frees the path objects.
    set misses {}
    foreach path $paths {
      lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set inserted 0
    foreach miss $misses {
      lassign $miss pin_name slack
      set pin [get_pins $pin_name]
      set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
      set count [expr {int(ceil(-$slack / $step_ps))}]
      if {$setup < 2.0 * $count * $step_ps} {
        puts [format "hold_mend: %s hold %.1f ps, setup %.1f ps leaves no room" $pin_name $slack $setup]
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        incr mended
        insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin_name] \
          -buffer_name "hold_mend_$mended" -net_name "hold_mend_net_$mended"
      }
      incr inserted
      puts [format "hold_mend: %s hold %.1f ps, setup %.1f ps, %d buffers" $pin_name $slack $setup $count]
    }
    estimate_parasitics $parasitics
    puts [format "hold_mend: round %d, %d of %d misses mended, %d buffers in all, worst hold now %.1f ps" $round $inserted \
      [llength $misses] $mended [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {$inserted == 0} {
      break
    }
  }
  return $mended
}
