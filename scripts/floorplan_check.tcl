# Pupuke-DBF floorplan and scan targets
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0
set checks 0

# targets
set utilization_range {40.0 60.0}
set aspect_range {1.24 1.26}
set corridor_um $::env(WEST_CORRIDOR_UM)
set channel_um $::env(BANK_CHANNEL_UM)
set keep_out_um $::env(MACRO_ROWS_HALO_X)
set tolerance_um 0.5
set bank_orientations {MY R0 MY R0 R180 MX R180 MX}
set lanes 4

proc check {condition message} {
  incr ::checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# flow settings
check {$::env(DIE_AREA) eq "0 0 235.224 293.49"} "die area setting is the frozen outline ($::env(DIE_AREA))"
check {$::env(CORE_AREA) eq "1.08 1.08 234.144 292.41"} "core area setting is the frozen core ($::env(CORE_AREA))"
check {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"} \
  "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), within M1 to M7"

# die
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
check {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]} \
  "die aspect [format %.4f $aspect] (height over width) within $aspect_range"
check {abs([um [$die dx]] - 235.224) < 0.001 && abs([um [$die dy]] - 293.49) < 0.001} \
  "die [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um is the frozen 235.224 x 293.49 um"

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]} \
  "utilization [format %.1f $utilization]% within $utilization_range (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2)"

# Collect the banks by index and the parameter macros.
set banks {}
set params {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      regexp {\[(\d+)\\?\]} [$inst getName] -> index
      dict set banks $index $inst
    }
    fakeram7_256x32 { lappend params $inst }
  }
}
check {[dict size $banks] == 8 && [llength $params] == 2} "8 banks and 2 parameter macros"

# bank rows, orientation and the west corridor
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set track_um [um [[$tech findLayer M4] getPitch]]
dict for {index inst} $banks {
  set box [$inst getBBox]
  set expected [lindex $bank_orientations $index]
  check {[$inst getOrient] eq $expected} "bank $index orientation [$inst getOrient], expected $expected"
  if {$index < 4} {
    set gap [expr {$core_y1 - [um [$box yMax]]}]
    check {$gap >= 0 && $gap <= $track_um} "bank $index flush with the north core edge ([format %.3f $gap] um)"
  } else {
    set gap [expr {[um [$box yMin]] - $core_y0}]
    check {$gap >= 0 && $gap <= $track_um} "bank $index flush with the south core edge ([format %.3f $gap] um)"
  }
}
foreach inst [concat [dict values $banks] $params] {
  set west [expr {[um [[$inst getBBox] xMin]] - $core_x0}]
  check {$west >= $corridor_um - $tolerance_um} "[$inst getName] clear of the west corridor ([format %.2f $west] um)"
}
foreach inst $params {
  check {[$inst getOrient] eq "MY"} "[$inst getName] pins face east ([$inst getOrient])"
}

# Check that each mirrored pair faces a channel of the planned width.
foreach {left right} {0 1 2 3 4 5 6 7} {
  set channel [um [expr {[[[dict get $banks $right] getBBox] xMin] - [[[dict get $banks $left] getBBox] xMax]}]]
  check {abs($channel - $channel_um) <= $tolerance_um} \
    "channel between banks $left and $right is [format %.2f $channel] um, planned $channel_um"
}

# Check that no placement row reaches into a macro keep-out.
set keep_out [expr {round($keep_out_um * $dbu) - 1}]
set intruders 0
foreach row [$block getRows] {
  set cell [$row getBBox]
  foreach macro [concat [dict values $banks] $params] {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $keep_out && [$cell xMin] < [$box xMax] + $keep_out &&
        [$cell yMax] > [$box yMin] - $keep_out && [$cell yMin] < [$box yMax] + $keep_out} {
      if {$intruders < 5} {
        puts "  row [$row getName] reaches into the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
check {$intruders == 0} "no placement row inside a $keep_out_um um macro keep-out ($intruders found)"

# pin sides, layers and order
set handle [open $::env(PIN_ORDER_FILE)]
set order [split [string trim [read $handle]] "\n"]
close $handle
set listed {}
set misplaced 0
set previous {}
set out_of_order 0
set die_x0 [$die xMin]
set die_y0 [$die yMin]
foreach line $order {
  lassign $line edge layer pin
  dict set listed $pin 1
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    puts "  $pin is in the pin order but not in the design"
    incr misplaced
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set box_layer [[$box getTechLayer] getName]
  if {$edge eq "west"} {
    set on_edge [expr {[$box xMin] == $die_x0}]
    set position [expr {-[$box yMin]}]
  } else {
    set on_edge [expr {[$box yMin] == $die_y0}]
    set position [$box xMin]
  }
  if {!$on_edge || $box_layer ne $layer} {
    puts "  $pin is on $box_layer at ([um [$box xMin]], [um [$box yMin]]), expected the $edge edge on $layer"
    incr misplaced
  }
  if {$pin ne "core_clk" && [dict exists $previous $edge] && $position <= [dict get $previous $edge]} {
    puts "  $pin is out of order on the $edge edge"
    incr out_of_order
  }
  if {$pin ne "core_clk"} {
    dict set previous $edge $position
  }
}
check {$misplaced == 0} "every pin on its edge and layer ($misplaced misplaced)"
check {$out_of_order == 0} "pins in the spine order along each edge ($out_of_order out of order)"
set unlisted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    incr unlisted
  }
}
check {$unlisted == 0} "every signal port in the pin order ($unlisted missing)"

# Check that core_clk enters between the south bank pairs.
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [$clock_box xMin]
set pair_gap [list [[[dict get $banks 5] getBBox] xMax] [[[dict get $banks 6] getBBox] xMin]]
check {$clock_x > [lindex $pair_gap 0] && $clock_x < [lindex $pair_gap 1]} \
  "core_clk at x [format %.2f [um $clock_x]] um between the south bank pairs"

# supply pins on M8 and M9 only
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
check {[lsort [dict keys $supply_layers]] eq {M8 M9}} "supply pins on [lsort [dict keys $supply_layers]], expected M8 M9"

# Check that no signal wire lies above M7.
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::getWireShapes $wire] {
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_wires
    }
  }
}
check {$high_wires == 0} "no signal wire above M7 ($high_wires found)"

# scan flops and clock gates
set scan_flops 0
set plain_flops 0
set loose_enables 0
set gates 0
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [dict create [$scan_enable getName] 1]

# Follow a net back through repair buffers and tell whether scan_en drives it.
proc on_scan_enable {net} {
  upvar #0 enable_nets known
  set name [$net getName]
  if {[dict exists $known $name]} {
    return [dict get $known $name]
  }
  set result 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL"} {
      set result [on_scan_enable $input]
    }
  }
  dict set known $name $result
  return $result
}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![on_scan_enable $net]} {
      incr loose_enables
    }
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  } elseif {[string match ICG* $name]} {
    incr gates
  }
}
check {$scan_flops > 0 && $plain_flops == 0} "every flop is a scan flop ($scan_flops scan, $plain_flops plain)"
check {$loose_enables == 0} "every scan enable on scan_en ($loose_enables elsewhere)"
set planned_gates [expr {8 + 2 + $lanes}]
check {$gates >= $planned_gates} "$gates clock gates, at least $planned_gates for the banks, parameter macros and lanes"

# scan chains
set chains 8
set balance_flops 4

# List what a shift net reaches through buffers: shift inputs, lockup latches and scan outputs.
proc shift_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend sinks [list latch $inst]
      }
    }
  }
  return $sinks
}

# Follow a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Walk each chain from scan_in to its scan output.
set lengths {}
set chained 0
set broken 0
set wrong_end 0
set bad_lockups 0
set synchronizer_ends 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set domain_changes {}
  set domain core_clk
  set end ""
  set last ""
  while {1} {
    set sinks [shift_sinks $net]
    if {[llength $sinks] != 1} {
      puts "  chain $chain: a shift net after $length flops reaches [llength $sinks] chain inputs"
      incr broken
      break
    }
    lassign [lindex $sinks 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$kind eq "latch"} {
      lappend domain_changes latch
      set net [[$target findITerm Q] getNet]
      continue
    }
    set flop_domain [clock_port [$target findITerm CLK]]
    if {$flop_domain ne $domain} {
      lappend domain_changes $flop_domain
      set domain $flop_domain
    }
    incr length
    set last $target
    set net [[$target findITerm QN] getNet]
    if {$length > 100000} {
      puts "  chain $chain loops"
      incr broken
      break
    }
  }
  lappend lengths $length
  incr chained $length
  if {$end ne "scan_out\[$chain\]"} {
    puts "  chain $chain ends on '$end'"
    incr wrong_end
  }
  set expected_changes [expr {$chain == 7 ? {latch ring_clk} : {}}]
  if {$domain_changes ne $expected_changes} {
    puts "  chain $chain changes clock as '$domain_changes', expected '$expected_changes'"
    incr bad_lockups
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    puts "  chain $chain ends on the synchronizer stage [$last getName]"
    incr synchronizer_ends
  }
  puts "  chain $chain: $length flops to '$end'"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check {$broken == 0 && $wrong_end == 0} "$chains chains from scan_in to scan_out of the same index ($broken broken, $wrong_end ending elsewhere)"
check {$chained == $scan_flops} "every scan flop on a chain ($chained chained of $scan_flops)"
check {$longest - $shortest <= $balance_flops} "chain lengths $shortest to $longest, within $balance_flops flops"
check {$bad_lockups == 0} "ring_clk flops close chain 7 behind a lockup latch and no other chain changes clock ($bad_lockups wrong)"
check {$synchronizer_ends == 0} "no chain ends on a synchronizer first stage ($synchronizer_ends found)"

puts "floorplan_check: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
puts "floorplan_check: passed"
