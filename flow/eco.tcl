# Pupuke-DBF routed repair
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/stage_report.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the extracted wires, written by a session of its own, into each corner.
# Estimate every net from placement first, so that the nets which the repair makes get estimates while the rest keep their extracted wires. Without that, new nets had no wire at all, and hold buffers on long nets later cost up to 175 ps of setup once routed.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
stage_report "eco before repair"

# Note every cell's master and place and every net's pins, to find the wires that the edits break.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Take out the fillers, which the new cells need room from, and let the global router follow every change from here on, so that only the changed nets get new guides and the detailed router keeps the other wires.
# Give the incremental route the flow's layers and adjustments. It guides changed trunk clock nets on the clock layers and leaf nets, which reach register clock pins, on the signal layers, as the first route does (eco 8: 47.9 um of M2 on the split net that took two port registers); the check rounds on the extraction after routing (flow/eco_finish.tcl) judge them.
remove_fillers
source $::env(PROJECT_ROOT)/flow/grt_layers.tcl
global_route -start_incremental

# Clock tree pins over the target slew at the slow corner: give the driver the next drive strength in SLVT, up to three steps, and where the port itself drives the tree, put a buffer at the pin.
set clock_target $::env(ECO_CLOCK_SLEW)
source $::env(PROJECT_ROOT)/flow/clock_drive.tcl
proc upsize_clock_drivers {} {
  global block clock_target resized_clock
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set worst [clock_net_worst $net]
    if {$worst <= $clock_target} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set from [[$inst getMaster] getName]
    for {set step 0} {$step < 3 && $worst > $clock_target} {incr step} {
      set target [next_clock_drive [[$inst getMaster] getName]]
      if {$target eq ""} break
      $inst swapMaster [[ord::get_db] findMaster $target]
      set worst [clock_net_worst $net]
    }
    if {[[$inst getMaster] getName] ne $from} {
      incr resized_clock
      puts [format "eco: clock net %s, driver %s from %s to %s, worst load slew now %.1f ps" [$net getName] [$inst getName] \
        $from [[$inst getMaster] getName] $worst]
    }
  }
}
set resized_clock 0
upsize_clock_drivers
puts "eco: $resized_clock clock drivers resized"

# Give a clock net whose pins change here a new name. Its extracted wire no longer fits its pins, so under its old name the SPEF read below would give it that wire and hide the new branches (in eco 7, 66.3 ps at the slow corner on the split net that took two port registers, where the repair had read 51.7 ps). Under a new name it keeps the placement estimate, and the router gives it a new wire in any case.
set renewed 0
proc renew_net {net} {
  global block renewed
  if {[llength [$net getBTerms]]} {
    return $net
  }
  incr renewed
  set fresh [odb::dbNet_create $block "eco_clock_net_$renewed"]
  $fresh setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  odb::dbNet_destroy $net
  return $fresh
}

# Estimate every net from placement again and read the extracted wires back, so that only the new and renamed nets keep estimates. The database edits also leave the estimator with nets to update that the repair commands refuse (EST-0104).
proc refresh_parasitics {} {
  global spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Where a buffer at its largest drive still leaves loads over the target, give it a twin on the same input net for the half of its loads farther from it, so that those loads gain no buffer level and the branch stays balanced.
# The twin stands beside the buffer, so that the net above gains a short stub only. Eco 6 placed it at the centre of its loads, and the wire from the bank 1 register gate to it left the gate's net at 83 ps at the slow corner.
proc load_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
set cloned 0
proc twin_buffers {} {
  global block clock_target cloned
  set count 0
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^BUF} $master] || [next_drive $master $::buffer_steps] ne ""} continue
    if {[clock_net_worst $net] > $clock_target} {
      lappend over [$net getName]
    }
  }

  # Look the nets up by name, since renaming a net above destroys the old one.
  foreach name $over {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} continue
    lassign [load_xy $driver] driver_x driver_y
    set keyed {}
    foreach iterm $loads {
      lassign [load_xy $iterm] x y
      lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set keyed [lsort -real -index 0 $keyed]
    set far [lmap entry [lrange $keyed [expr {[llength $keyed] / 2}] end] {lindex $entry 1}]
    incr cloned
    incr count
    set twin [odb::dbInst_create $block [$inst getMaster] "eco_clock_twin_$cloned"]
    set twin_net [odb::dbNet_create $block "eco_clock_twin_net_$cloned"]
    $twin_net setSigType CLOCK
    set input [renew_net [[$inst findITerm A] getNet]]
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $twin_net
    }
    set net [renew_net $net]
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    puts [format "eco: %s, %d of %d loads moved to a twin of %s at (%.1f, %.1f)" \
      [$net getName] [llength $far] [llength $loads] [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  global_connect
  return $count
}

# Twin, estimate the changed nets and step their drivers up, twice, since a twin's own net can be over the target too.
for {set round 1} {$round <= 2} {incr round} {
  set twinned [twin_buffers]
  refresh_parasitics
  set resized_clock 0
  upsize_clock_drivers
  puts "eco: round $round, $twinned clock buffers twinned, then $resized_clock clock drivers resized on the estimated nets"
  if {$twinned == 0} break
}

# A clock port whose own net is over the target gets a buffer where it enters the block.
set pin_buffers 0
foreach clock [all_clocks] {
  set net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
  set worst [clock_net_worst $net]
  if {$worst <= $clock_target || [$net getFirstOutput] ne "NULL"} continue
  set bterm [lindex [$net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  if {[$box yMin] == 0} {
    set y [expr {[$box yMax] / 1000.0 + 2.0}]
  } elseif {[$box xMin] == 0} {
    set x [expr {[$box xMax] / 1000.0 + 2.0}]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [sta_pin $iterm]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
    -buffer_name "[$bterm getName]_pin_buffer" -net_name "[$bterm getName]_pin_net"
  incr pin_buffers
  puts [format "eco: clock port %s reached its loads at %.1f ps, buffered at its pin (%.1f, %.1f)" [$bterm getName] $worst $x $y]
}
puts "eco: $pin_buffers clock ports buffered"

# Give the clock pins still over the target a buffer halfway between their driver and their centre. Tree pins are taken too: on a trial of the tree built at CTS to 48 ps, the long net from a bank leaf driver at BUFx24 to the split buffer that it feeds read 68.9 ps extracted.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta_pin $iterm]
    if {[get_property $pin slew_max] <= $clock_target} continue
    lappend loads $pin
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $loads] == 0} continue
  incr split
  lassign [$driver getAvgXY] found driver_x driver_y
  set x [expr {($sum_x / [llength $loads] + $driver_x) / 2000.0}]
  set y [expr {($sum_y / [llength $loads] + $driver_y) / 2000.0}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
    -buffer_name "eco_clock_split_$split" -net_name "eco_clock_split_net_$split"
  puts [format "eco: %s, %d far sinks buffered at (%.1f, %.1f)" [$net getName] [llength $loads] $x $y]
}

# Port registers: the specification holds each register behind a port to within 5% of the period of the mean register clock arrival, so that the top can budget its ports from one latency. Follow each data port through logic to its registers, as the sign-off does, and move the clock pin of each one that arrives more than the limit less a margin after the mean at the slow corner to the input net of its buffer, which skips that buffer's delay. In eco 6, the head of scan chain 4 sat on a leaf of 20 loads behind a split buffer, 47.3 ps after the mean.
source $::env(PROJECT_ROOT)/flow/port_registers.tcl
set port_registers [find_port_registers $block]
set port_limit [expr {$::env(ECO_PORT_SKEW) - $::env(ECO_PORT_SKEW_MARGIN)}]
set moved_pins {}
foreach clock [all_clocks] {
  set arrivals {}
  set candidates {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set key [string map {\\ {}} [get_full_name $cell]]
    if {[dict exists $port_registers $key]} {
      lassign [dict get $port_registers $key] port inst
      lappend candidates [list $inst $arrival $port]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst 0.0
  foreach candidate $candidates {
    lassign $candidate inst arrival port
    set worst [expr {max($worst, abs($arrival - $mean))}]
    if {$mean - $arrival > $port_limit} {
      puts [format "eco: port register %s of %s at %.1f ps, %.1f ps before the mean, left as it is" \
        [$inst getName] [get_property $clock name] $arrival [expr {$mean - $arrival}]]
      continue
    }
    if {$arrival - $mean <= $port_limit} continue
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      puts [format "eco: port register %s at %.1f ps, %.1f ps after the mean, has no buffer to skip" \
        [$inst getName] $arrival [expr {$arrival - $mean}]]
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set parent_arrival [get_property [sta_pin [[$driver getInst] findITerm A]] arrival_max_rise]
    if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK" || $mean - $parent_arrival > $port_limit} {
      puts [format "eco: port register %s at %.1f ps, %.1f ps after the mean, its buffer's input at %.1f ps is no better" \
        [$inst getName] $arrival [expr {$arrival - $mean}] $parent_arrival]
      continue
    }
    set parent [renew_net $parent]
    set leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    renew_net $leaf
    lappend moved_pins [list $inst $arrival $mean]
    puts [format "eco: port register %s of %s (%s) at %.1f ps, %.1f ps after the mean %.1f ps, clock moved above %s (input at %.1f ps)" \
      [$inst getName] [get_property $clock name] $port $arrival [expr {$arrival - $mean}] $mean \
      [[$driver getInst] getName] $parent_arrival]
  }
  puts [format "eco: %s, %d port registers, farthest %.1f ps from the mean %.1f ps before the moves" \
    [get_property $clock name] [llength $candidates] $worst $mean]
}
puts "eco: [llength $moved_pins] port register clock pins moved, of [dict size $port_registers] port registers"
if {[llength $moved_pins]} {
  refresh_parasitics
  set resized_clock 0
  upsize_clock_drivers
  puts "eco: $resized_clock clock drivers resized after the moves"
  foreach moved $moved_pins {
    lassign $moved inst arrival mean
    set now [get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise]
    puts [format "eco: port register %s now at %.1f ps, %.1f ps from the mean (was %.1f ps), on its net's placement estimate" \
      [$inst getName] $now [expr {$now - $mean}] $arrival]
  }
}

# slew and capacitance
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

# setup, then hold with a small margin, then mend what hold repair leaves
# Setup by threshold swaps first, which keep every footprint and so every wire, and only then by the other moves.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -verbose
if {[sta::worst_slack_cmd max] < 0.0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 0.2 -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}

# Put delay buffers at the load pins of the misses that hold repair leaves, where setup has room. Parasitics are not estimated again here, since that would replace the extracted ones.
set mended 0
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] func]
}
# The shift-mode misses come from a session of their own (shift_hold.tcl), since this session times the flow's constraints, which drop the reset pins' hold check. Each gets buffers for its miss and that mode's margin, which also covers the later clock arrival that this repair's tree edits gave the reset synchronizer in eco 6 (5 ps).
set shift_list [open $::env(RESULTS_DIR)/5_4_shift_hold.txt]
foreach line [split [read $shift_list] "\n"] {
  if {![regexp {^(\S+)\s+(\S+)$} $line -> pin_name slack]} continue
  lappend misses [list $pin_name [expr {$slack - $::env(ECO_SHIFT_HOLD_MARGIN)}] shift]
}
close $shift_list
foreach miss $misses {
  lassign $miss pin_name slack mode
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin_name]] 0] slack]
  set count [expr {int(ceil(-$slack / $::env(ECO_HOLD_BUFFER_DELAY)))}]
  if {$setup < 20.0 * $count} {
    puts [format "eco: %s hold %.1f ps, setup %.1f ps leaves no room" $pin_name $slack $setup]
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    incr mended
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -buffer_name "eco_hold_$mended" -net_name "eco_hold_net_$mended"
  }
  puts [format "eco: %s hold %.1f ps%s, setup %.1f ps, %d buffers" $pin_name $slack \
    [expr {$mode eq "shift" ? " in shift mode, less its margin" : ""}] $setup $count]
}
puts "eco: $mended hold buffers put in by hand"

# Hold every unchanged cell in place, so that legalization moves only the new and resized cells.
set changed 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    incr changed
  }
}
puts "eco: $changed new or resized cells"
# Legalizing with every cell free would move unchanged cells and so break their wires, so a failure here stops the stage.
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed, moved or changed master, except where only the threshold flavour changed.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name]} continue
  set broken [expr {[net_pins $net] ne [dict get $nets_before $name]}]
  if {!$broken} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [dict get $cells_before [$inst getName]] master location orient
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] \
            || [footprint $master] ne [footprint [[$inst getMaster] getName]]} {
        set broken 1
        break
      }
    }
  }
  if {$broken && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires taken off $rerouted nets"

# Guides for the changed nets only.
global_route -end_incremental
puts [format "eco: after repair, worst setup %.1f ps and worst hold %.1f ps, new wires not yet extracted" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
