# Pupuke-DBF clock and hold on the extracted wires
# The routed repair judges the nets that it changes on placement estimates, which read clock nets 10 to 30 ps faster than the extraction (eco 6 to eco 10). Each round here reads the extraction of the routed database, steps up the drivers of clock nets over the target and buffers the functional hold endpoints under the margin, both in one incremental route, so that hold is timed after every clock edit. The last round only checks, and fails the stage on a clock pin over the limit or a hold miss.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/clock_drive.tcl
load_design 5_4_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set round $::env(ECO_FINISH_ROUND)
set last_round $::env(ECO_FINISH_ROUNDS)
set target $::env(ECO_CLOCK_SLEW)
set limit $::env(ECO_CLOCK_LIMIT)
set margin $::env(ECO_EXTRACTED_HOLD_MARGIN)
set step $::env(ECO_HOLD_BUFFER_DELAY)
set spef $::env(ECO_FINISH_SPEF)
if {![file readable $spef]} {
  error "eco_finish: no extraction at $spef"
}

# Estimate first, so that new nets get estimates while the rest keep their extracted wires.
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
}
read_parasitics

# every input pin of every clock net, at the worse of the two corners
proc clock_pins_over {slew} {
  set over {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set value [get_property [sta_pin $iterm] slew_max]
      if {![string is double -strict $value]} {
        error "eco_finish: no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if {$value > $slew} {
        lappend over [list $value "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# Read every hold endpoint under the margin before an edit, because an edit frees the path objects.
proc hold_under {margin} {
  set under {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    lappend under [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  return $under
}

# Search every required time before the worst slack is read, because pin queries leave the required times below their own level unfound (vt_recover.tcl).
proc worst_slack_ps {min_max} {
  sta::find_requireds
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

# clock and hold as extracted
set over_target [clock_pins_over $target]
set over_limit [clock_pins_over $limit]
set under [hold_under $margin]
set worst_hold [worst_slack_ps min]
puts [format "eco_finish: round %d of %d, %d clock pins over the %.1f ps target and %d over the %.1f ps limit, extracted" \
  $round $last_round [llength $over_target] $target [llength $over_limit] $limit]
foreach entry [lrange $over_target 0 19] {
  puts [format "eco_finish:   %8.1f ps  %s on %s" {*}$entry]
}
puts [format "eco_finish: round %d of %d, %d hold endpoints under the %.1f ps margin, worst hold %.1f ps, extracted" \
  $round $last_round [llength $under] $margin $worst_hold]
foreach entry [lrange $under 0 19] {
  lassign $entry pin_name slack from
  puts [format "eco_finish:   %8.1f ps  %s from %s" $slack $pin_name $from]
}

# Check only in the last round, or where nothing is left to mend.
proc check_and_exit {} {
  global over_limit limit worst_hold
  report_checks -path_delay min -group_path_count 3 -digits 1
  if {[llength $over_limit]} {
    error "eco_finish: [llength $over_limit] clock pins over the $limit ps limit on the extracted wires"
  }
  if {$worst_hold < 0.0} {
    error [format "eco_finish: worst hold %.1f ps on the extracted wires" $worst_hold]
  }
  puts "eco_finish: passed"
  exit 0
}
if {$round >= $last_round || ([llength $over_target] == 0 && [llength $under] == 0)} {
  check_and_exit
}

# Note every cell, so that legalization moves only new and resized cells.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
source $::env(PROJECT_ROOT)/flow/grt_layers.tcl
global_route -start_incremental

# Step up the driver of each clock net over the target, judged on the net's extracted wire, which a change of driver keeps.
set resized 0
foreach entry [clock_nets_over $block $target] {
  lassign $entry name worst
  set net [$block findNet $name]
  set inst [[$net getFirstOutput] getInst]
  set from [[$inst getMaster] getName]
  while {$worst > $target} {
    set next [next_clock_drive [[$inst getMaster] getName]]
    if {$next eq ""} break
    $inst swapMaster [[ord::get_db] findMaster $next]
    set worst [clock_net_worst $net]
  }
  if {[[$inst getMaster] getName] ne $from} {
    incr resized
  }
  puts [format "eco_finish: %s, driver %s from %s to %s, worst load slew %.1f ps on its extracted wire" $name [$inst getName] \
    $from [[$inst getMaster] getName] $worst]
}

# Give the far loads of a net still over the target at its largest driver a buffer halfway to them. The resizes leave the estimator with nets that insert_buffer refuses (EST-0104) until the parasitics are read afresh.
read_parasitics
set repeated 0
foreach entry [clock_nets_over $block $target] {
  lassign $entry name worst
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {[next_clock_drive [[[$driver getInst] getMaster] getName]] ne ""} continue
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [get_property [sta_pin $iterm] slew_max] <= $target} continue
    lappend far [sta_pin $iterm]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $far] == 0} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  incr repeated
  set x [expr {($sum_x / [llength $far] + $driver_x) / 2000.0}]
  set y [expr {($sum_y / [llength $far] + $driver_y) / 2000.0}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $far -location [list $x $y] \
    -buffer_name "eco_clock_repeater_r${round}_$repeated" -net_name "eco_clock_repeater_net_r${round}_$repeated"
  puts [format "eco_finish: %s at %.1f ps, %d loads given a buffer at (%.1f, %.1f)" $name $worst [llength $far] $x $y]
}

# Time hold again after the clock edits, then buffer each endpoint under the margin at its pin where setup has room.
# An endpoint under the margin before the clock edits keeps its worse reading, because the edited clock nets are estimated until they are routed (on release 1.1 a scan input read 8.6 ps before the edits, over the margin on the estimate after them, and 1.7 ps once routed).
read_parasitics
if {$resized + $repeated > 0} {
  set worst_by_pin [dict create]
  foreach entry [concat $under [hold_under $margin]] {
    lassign $entry pin_name slack from
    if {![dict exists $worst_by_pin $pin_name] || $slack < [lindex [dict get $worst_by_pin $pin_name] 1]} {
      dict set worst_by_pin $pin_name $entry
    }
  }
  set under [lsort -real -index 1 [dict values $worst_by_pin]]
  puts [format "eco_finish: %d hold endpoints under the %.1f ps margin before or after the clock edits, worst hold %.1f ps estimated after them" \
    [llength $under] $margin [worst_slack_ps min]]
} else {
  set under [hold_under $margin]
}
set mended 0
set buffers 0
foreach entry $under {
  lassign $entry pin_name slack from
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    puts [format "eco_finish: %s hold %.1f ps is at a port, left to the top" $pin_name $slack]
    continue
  }
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
  set count [expr {int(ceil(($margin - $slack) / $step))}]
  if {$setup < 2.0 * $count * $step} {
    puts [format "eco_finish: %s hold %.1f ps, setup %.1f ps leaves no room" $pin_name $slack $setup]
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    incr buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -buffer_name "eco_extracted_hold_r${round}_$buffers" -net_name "eco_extracted_hold_net_r${round}_$buffers"
  }
  incr mended
  puts [format "eco_finish: %s hold %.1f ps, setup %.1f ps, %d buffers" $pin_name $slack $setup $count]
}
if {$resized + $repeated + $buffers == 0} {
  global_route -end_incremental
  puts "eco_finish: nothing can be mended"
  check_and_exit
}

# Legalize the new and resized cells with every other cell held, and take the wires off the nets of the cells that moved or changed.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
puts [format "eco_finish: %d clock drivers resized, %d nets given a clock buffer, %d hold endpoints given %d buffers, wires taken off %d nets, worst hold %.1f ps estimated" \
  $resized $repeated $mended $buffers $rerouted [worst_slack_ps min]]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_finish_edit.odb
