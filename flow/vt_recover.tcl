# Pupuke-DBF threshold recovery
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/stage_report.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
# The extracted wires come from a session of its own, because a database written after extraction loses the router's via and pin patches.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set floor $::env(VT_SETUP_FLOOR)
report_power -scene slow
stage_report "vt_recover before"

# Worst slack in ps, after a full required search
# Search every required time before the worst slack is read. A pin slack query finds required times only down to the level of its pin, and the worst-slack and TNS figures then take a lower endpoint whose arrival changed at a required time of zero (after the slew pass, an SI pin at +671.5 ps read -551.3 ps).
proc worst_slack_ps {min_max} {
  sta::find_requireds
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

# Repair what setup the routed repair left on the extracted wires by threshold swaps alone, which keep every footprint and so every wire: each data cell on the worst path to each endpoint under the margin takes its SLVT twin, until no endpoint is under it. repair_timing is not used here. Its swaps crashed in the global router's callback in a session without an incremental route (a probe on route 2, and again with the parasitics marked as estimates), and with one they took the wires off the 55 nets of the swapped cells (eco 6's first recovery).
set speeded 0
for {set round 1} {$round <= 20 && [worst_slack_ps max] < $::env(VT_SETUP_MARGIN)} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $::env(VT_SETUP_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base] || [regexp {^(ICG|DFF|SDF|DHL|DLL)} $master]} continue
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$on_clock} continue
      $inst swapMaster [$db findMaster "${base}_ASAP7_75t_SL"]
      incr changed
    }
  }
  incr speeded $changed
  puts [format "vt_recover: setup round %d, %d cells to SLVT, worst setup %.1f ps, worst hold %.1f ps" $round $changed \
    [worst_slack_ps max] [worst_slack_ps min]]
  if {$changed == 0} break
}
puts [format "vt_recover: after $speeded threshold swaps for setup, worst setup %.1f ps, worst hold %.1f ps" \
  [worst_slack_ps max] [worst_slack_ps min]]

# Worst setup slack through a cell's outputs, at any corner
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew at the loads of a cell's outputs, at any corner. Eco 6's first whole run showed why this counts: the recovery gave RVT twins to SLVT drivers of loaded nets, and 95 load pins went over Liberty's 320 ps at SS (an INVx1 on 21.5 fF reached 433 ps).
proc cell_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# A swapped cell stays only with setup slack at the floor and its loads' slew under the limit less the margin.
set slew_bar [expr {$::env(VT_SLEW_LIMIT) * (1.0 - $::env(VT_SLEW_MARGIN) / 100.0)}]
proc cell_keeps {inst} {
  global floor slew_bar
  return [expr {[cell_slack $inst] >= $floor && [cell_load_slew $inst] <= $slew_bar}]
}

# Take every low- and super-low-threshold cell off the clock network as a candidate for its regular-threshold twin. Swapping within a footprint moves no pin, so no wire changes.
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  set twin [$db findMaster "${base}_ASAP7_75t_R"]
  if {$twin eq "NULL"} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock || [regexp {^ICG} $master]} {
    incr clock_cells
    continue
  }
  lappend candidates $inst
}
puts "vt_recover: [llength $candidates] candidates, $clock_cells clock cells left as they are"

# Swap the cells with the most slack first, in small groups, and put back each cell whose own slack then falls under the floor.
set swapped 0
set reverted 0
set original [dict create]
foreach threshold [split $::env(VT_THRESHOLDS) ,] {
  set ranked {}
  foreach inst $candidates {
    if {[string match *_R [[$inst getMaster] getName]]} continue
    set slack [cell_slack $inst]
    if {$slack >= $threshold} {
      lappend ranked [list $inst $slack]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  for {set start 0} {$start < [llength $ranked]} {incr start 200} {
    set group {}
    foreach entry [lrange $ranked $start [expr {$start + 199}]] {
      set inst [lindex $entry 0]
      set master [$inst getMaster]
      regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base
      $inst swapMaster [$db findMaster "${base}_ASAP7_75t_R"]
      dict set original $inst $master
      lappend group [list $inst $master]
    }
    foreach entry $group {
      lassign $entry inst master
      if {![cell_keeps $inst]} {
        $inst swapMaster $master
        dict unset original $inst
        incr reverted
      } else {
        incr swapped
      }
    }
  }
  # Put back every swapped cell that later groups pushed under the floor, until none is left.
  for {set sweep 1} {$sweep <= 10} {incr sweep} {
    set back 0
    foreach inst $candidates {
      if {![dict exists $original $inst] || [cell_keeps $inst]} continue
      $inst swapMaster [dict get $original $inst]
      dict unset original $inst
      incr back
    }
    incr reverted $back
    incr swapped -$back
    if {$back == 0} break
  }
  puts [format "vt_recover: threshold %s ps, %d swapped and %d put back so far, worst setup %.1f ps, worst hold %.1f ps" \
    $threshold $swapped $reverted [worst_slack_ps max] [worst_slack_ps min]]
}

# Give each data driver whose loads read over the slew bar a faster twin, LVT before SLVT, where hold through it keeps its floor.
# Repair before this stage judges slew at the driver on estimates, and release 1.1 ended with an AO21x1 RVT load at 319.5 ps of the 320 ps limit at SS.
proc cell_hold_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set slow_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]] || [regexp {^(ICG|DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  if {[cell_load_slew $inst] > $slew_bar} {
    dict set slow_drivers $inst 1
  }
}
set slew_swaps 0
set slew_left 0
foreach inst [dict keys $slow_drivers] {
  set master [$inst getMaster]
  regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour
  set steps [expr {$flavour eq "R" ? {L SL} : {SL}}]
  set kept 0
  foreach step $steps {
    $inst swapMaster [$db findMaster "${base}_ASAP7_75t_$step"]
    if {[cell_load_slew $inst] <= $slew_bar && [cell_hold_slack $inst] >= $::env(VT_HOLD_FLOOR)} {
      set kept 1
      break
    }
  }
  if {!$kept && [cell_hold_slack $inst] < $::env(VT_HOLD_FLOOR)} {
    $inst swapMaster $master
  }
  if {[cell_load_slew $inst] > $slew_bar} {
    incr slew_left
  }
  if {[$inst getMaster] ne $master} {
    incr slew_swaps
  }
  puts [format "vt_recover: %s from %s to %s, load slew %.1f ps, hold %.1f ps" [$inst getName] [$master getName] \
    [[$inst getMaster] getName] [cell_load_slew $inst] [cell_hold_slack $inst]]
}
puts [format "vt_recover: %d drivers over the %.1f ps slew bar, %d swapped, %d still over, worst setup %.1f ps, worst hold %.1f ps" \
  [dict size $slow_drivers] $slew_bar $slew_swaps $slew_left [worst_slack_ps max] [worst_slack_ps min]]

# Stop if any net lost its wire, since nothing routes after this stage.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "vt_recover: [llength $open_nets] nets have no wire, the first [lrange $open_nets 0 4]"
}
puts "vt_recover: every net with two pins or more keeps its wire"

# Write the recovered database for the final report.
orfs_write_db $::env(RESULTS_DIR)/5_5_recover.odb
report_power -scene slow
stage_report "vt_recover after"
