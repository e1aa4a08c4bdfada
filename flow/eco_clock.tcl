# Pupuke-DBF clock check of the routed repair, on the extracted wires
# The routed repair judges the clock nets that it changes on placement estimates, which read them 10 to 30 ps faster than the extraction on eco 6 to eco 10. This session reads the extraction of the repaired and routed database and holds every clock net to the repair's target. In the first round it steps up the drivers of the nets over the target, judged on their extracted wires, and leaves the database for routing; in the second it only checks, and fails the stage if a clock pin is over the limit.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/clock_drive.tcl
load_design 5_4_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set round $::env(ECO_CLOCK_ROUND)
set target $::env(ECO_CLOCK_SLEW)
set limit $::env(ECO_CLOCK_LIMIT)
if {$round ni {1 2}} {
  error "ECO_CLOCK_ROUND is $round, expected 1 or 2"
}
set spef $::env(ECO_CLOCK_SPEF)
if {![file readable $spef]} {
  error "eco_clock: no extraction at $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Every input pin of every clock net, at the worse of the two corners.
proc clock_pins_over {slew} {
  global block
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set value [get_property [sta_pin $iterm] slew_max]
      if {![string is double -strict $value]} {
        error "eco_clock: no slew at [$iterm getInst] [[$iterm getMTerm] getName]"
      }
      if {$value > $slew} {
        lappend over [list $value "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}
set over_target [clock_pins_over $target]
set over_limit [clock_pins_over $limit]
puts [format "eco_clock: round %d, %d clock pins over the %.1f ps target and %d over the %.1f ps limit, extracted" \
  $round [llength $over_target] $target [llength $over_limit] $limit]
foreach entry [lrange $over_target 0 19] {
  puts [format "eco_clock:   %8.1f ps  %s on %s" {*}$entry]
}

if {$round == 2 || [llength $over_target] == 0} {
  if {[llength $over_limit]} {
    error "eco_clock: [llength $over_limit] clock pins over the $limit ps limit on the extracted wires"
  }
  puts "eco_clock: passed"
  exit 0
}

# Step up the driver of each net over the target, judged on the net's extracted wire, which a change of driver keeps.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
source $::env(PROJECT_ROOT)/flow/grt_layers.tcl
global_route -start_incremental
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
  puts [format "eco_clock: %s, driver %s from %s to %s, worst load slew %.1f ps on its extracted wire" $name [$inst getName] \
    $from [[$inst getMaster] getName] $worst]
}
# A net still over the target at its largest driver is a long wire: give its loads over the target a buffer halfway to them. The resizes above leave the estimator with nets that insert_buffer refuses (EST-0104) until the parasitics are read afresh.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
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
    -buffer_name "eco_clock_repeater_$repeated" -net_name "eco_clock_repeater_net_$repeated"
  puts [format "eco_clock: %s at %.1f ps, %d loads given a buffer at (%.1f, %.1f)" $name $worst [llength $far] $x $y]
}
if {$resized + $repeated == 0} {
  global_route -end_incremental
  if {[llength $over_limit]} {
    error "eco_clock: [llength $over_limit] clock pins over the $limit ps limit, and no driver can grow"
  }
  puts "eco_clock: no driver can grow; no pin is over the limit"
  puts "eco_clock: passed"
  exit 0
}

# Legalize the resized cells with every other cell held, and take the wires off the nets of the cells that moved or changed footprint.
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
puts "eco_clock: $resized clock drivers resized, $repeated nets given a buffer, wires taken off $rerouted nets"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clock_edit.odb
