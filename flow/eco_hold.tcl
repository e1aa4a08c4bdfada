# Pupuke-DBF hold on the extracted wires
# The routed repair repairs hold on placement estimates for its new nets, and the clock check after it can add a clock buffer once hold repair is over (release 1.1: 1.7 ps at FF behind eco_clock_repeater_159385). This session reads the extraction of the finished repair. In the first round it gives each functional hold endpoint under the margin a delay buffer at its load pin and leaves the database for routing; in the second it only checks, and fails the stage on a hold miss.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set round $::env(ECO_HOLD_ROUND)
set margin $::env(ECO_EXTRACTED_HOLD_MARGIN)
set step $::env(ECO_HOLD_BUFFER_DELAY)
if {$round ni {1 2}} {
  error "ECO_HOLD_ROUND is $round, expected 1 or 2"
}
set spef $::env(ECO_HOLD_SPEF)
if {![file readable $spef]} {
  error "eco_hold: no extraction at $spef"
}

# Estimate first, so that the new buffers' nets get estimates while the rest keep their extracted wires.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Read every endpoint under the margin before the first edit, because an edit frees the path objects.
set under {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
  lappend under [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco_hold: round %d, %d endpoints under the %.1f ps margin, worst hold %.1f ps, extracted" $round \
  [llength $under] $margin $worst]
foreach entry [lrange $under 0 19] {
  lassign $entry pin_name slack from
  puts [format "eco_hold:   %8.1f ps  %s from %s" $slack $pin_name $from]
}

if {$round == 2 || [llength $under] == 0} {
  report_checks -path_delay min -group_path_count 3 -digits 1
  if {$worst < 0.0} {
    error [format "eco_hold: worst hold %.1f ps on the extracted wires" $worst]
  }
  puts "eco_hold: passed"
  exit 0
}

# Note every cell, so that legalization moves only the new buffers.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
source $::env(PROJECT_ROOT)/flow/grt_layers.tcl
global_route -start_incremental

# Read the parasitics afresh, because insert_buffer refuses the state that the start of the incremental route leaves (EST-0104).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Buffer each endpoint under the margin where setup has room for the buffers.
set mended 0
set buffers 0
foreach entry $under {
  lassign $entry pin_name slack from
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    puts [format "eco_hold: %s hold %.1f ps is at a port, left to the top" $pin_name $slack]
    continue
  }
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
  set count [expr {int(ceil(($margin - $slack) / $step))}]
  if {$setup < 2.0 * $count * $step} {
    puts [format "eco_hold: %s hold %.1f ps, setup %.1f ps leaves no room" $pin_name $slack $setup]
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    incr buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -buffer_name "eco_extracted_hold_$buffers" -net_name "eco_extracted_hold_net_$buffers"
  }
  incr mended
  puts [format "eco_hold: %s hold %.1f ps, setup %.1f ps, %d buffers" $pin_name $slack $setup $count]
}
if {$buffers == 0} {
  global_route -end_incremental
  error "eco_hold: [llength $under] endpoints under the margin and none with setup room for a buffer"
}

# Legalize the new buffers with every other cell held, and take the wires off the nets of the new buffers.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
puts [format "eco_hold: %d endpoints given %d buffers, wires taken off %d nets, worst hold %.1f ps estimated" $mended $buffers \
  $rerouted [expr {[sta::worst_slack_cmd min] * 1e12}]]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_hold_edit.odb
