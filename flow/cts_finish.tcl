# Pupuke-DBF clock tree completion
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# Follow a tree from its root net through buffers and inverters, and list the nets that reach registers.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set is_leaf 1
      }
    }
    if {$is_leaf && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM clock gate on the ungated register tree next to it.
foreach entry $::sram_clock_gates {
  lassign $entry gate_name root_name
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 0
  foreach leaf [register_leaves [$block findNet $root_name]] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf on $root_name for $gate_name"
  }

  # Take the net one level above that leaf, so that the gate and its buffer stand in for the leaf buffer's delay.
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  [$gate findITerm CLK] connect $parent
  puts "cts_finish: $gate_name on [$parent getName], above [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from that leaf's driver"
}
estimate_parasitics -placement

# List the clock pins below a net, through buffers and inverters, and the clock gates met on the way.
proc tree_below {net} {
  set sinks {}
  set gates {}
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^ICG} $master]} {
        lappend gates $inst
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return [list $sinks $gates $nets]
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Buffer each clock at its pin, because the port's driver alone reaches the tree's root buffer over a long wire: on eco 8 the core clock's own net reached its loads at 86.1 ps at the slow corner, extracted, and the routed repair had to buffer it.
foreach port_name {core_clk ring_clk} {
  set bterm [$block findBTerm $port_name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  if {[$box yMin] == 0} {
    set y [expr {[$box yMax] / 1000.0 + 2.0}]
  } elseif {[$box xMin] == 0} {
    set x [expr {[$box xMax] / 1000.0 + 2.0}]
  } else {
    error "clock port $port_name is on neither the south nor the west edge"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  regsub {_clk$} $port_name {} prefix
  insert_buffer -buffer_cell [lindex $::env(CTS_SPLIT_BUFFER) 0] -load_pins $loads -location [list $x $y] \
    -buffer_name ${prefix}_clk_pin_buffer -net_name ${prefix}_clk_pin_net
  puts "cts_finish: $port_name buffered at ($x, $y) for [llength $loads] loads"
}
estimate_parasitics -placement

# Split each clock net that the builder left over 55 ps on its own estimate, which mostly carry a macro clock gate hung far from the leaf above.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  set worst 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend loads $pin
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {$worst <= 55.0 || [llength $loads] == 0} continue
  incr split
  set x [expr {$sum_x / [llength $loads] / 1000.0}]
  set y [expr {$sum_y / [llength $loads] / 1000.0}]
  insert_buffer -buffer_cell [lindex $::env(CTS_SPLIT_BUFFER) 0] -load_pins $loads -location [list $x $y] \
    -buffer_name "clock_split_$split" -net_name "clock_split_net_$split"
  puts [format "cts_finish: %s split at (%.1f, %.1f), %d sinks, worst slew %.1f ps" [$net getName] $x $y [llength $loads] $worst]
}
detailed_placement
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/clock_drive.tcl

# Judge each clock net with the wire figure of the layers that it will be routed on: the global router keeps trunk nets on the clock layers, M4 to M7, as the builder estimates them (M5), and routes nets that reach registers or macros on the signal layers, mostly M2 and M3, for which flow/clock_wire_rc.tcl holds the figure fitted to the extraction.
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      return 1
    }
  }
  return 0
}
proc use_wire_figure {kind} {
  if {$kind eq "leaf"} {
    source $::env(PROJECT_ROOT)/flow/clock_wire_rc.tcl
  } else {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}
proc clock_nets_over_target {kind} {
  set over {}
  foreach entry [clock_nets_over [ord::get_db_block] $::env(CTS_CLOCK_SLEW)] {
    set net [[ord::get_db_block] findNet [lindex $entry 0]]
    if {[is_leaf_net $net] == ($kind eq "leaf")} {
      lappend over $entry
    }
  }
  return $over
}

# Step each driver over the target up in SLVT, buffers to BUFx24 and clock gates to ICGx5, until its loads are under the target.
proc upsize_clock_drivers {kind} {
  set resized 0
  foreach entry [clock_nets_over_target $kind] {
    lassign $entry name worst
    set net [[ord::get_db_block] findNet $name]
    set inst [[$net getFirstOutput] getInst]
    set from [[$inst getMaster] getName]
    while {$worst > $::env(CTS_CLOCK_SLEW)} {
      set next [next_clock_drive [[$inst getMaster] getName]]
      if {$next eq ""} break
      $inst swapMaster [[ord::get_db] findMaster $next]
      set worst [clock_net_worst $net]
    }
    if {[[$inst getMaster] getName] ne $from} {
      incr resized
      puts [format "cts_finish: %s net %s, driver %s from %s to %s, worst load slew %.1f ps" $kind $name [$inst getName] \
        $from [[$inst getMaster] getName] $worst]
    }
  }
  return $resized
}

# A buffer still over the target at BUFx24 gets a twin on its input net for the farther half of its loads, beside it, so that no load gains a level.
set ::twinned 0
proc twin_buffers {kind} {
  set block [ord::get_db_block]
  set count 0
  foreach entry [clock_nets_over_target $kind] {
    lassign $entry name worst
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF} $master] || [next_clock_drive $master] ne ""} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 4} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set keyed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set far [lrange [lsort -real -index 0 $keyed] [expr {[llength $keyed] / 2}] end]
    incr ::twinned
    incr count
    set twin [odb::dbInst_create $block [$inst getMaster] "clock_twin_$::twinned"]
    set twin_net [odb::dbNet_create $block "clock_twin_net_$::twinned"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach entry $far {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $twin_net
    }
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    puts [format "cts_finish: %s net %s at %.1f ps, %d of %d loads moved to %s, a twin of %s" $kind $name $worst \
      [llength $far] [llength $loads] [$twin getName] [$inst getName]]
  }
  global_connect
  return $count
}

# A net whose loads are still over the target at its largest driver gets a buffer halfway to those loads, which is where a long wire needs it.
set ::repeated 0
proc repeat_far_loads {kind} {
  set count 0
  foreach entry [clock_nets_over_target $kind] {
    lassign $entry name worst
    set net [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^BUF} $master] || [next_clock_drive $master] ne ""} continue
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [get_property [sta_pin $iterm] slew_max] <= $::env(CTS_CLOCK_SLEW)} continue
      lappend far [sta_pin $iterm]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    incr ::repeated
    incr count
    set x [expr {($sum_x / [llength $far] + $driver_x) / 2000.0}]
    set y [expr {($sum_y / [llength $far] + $driver_y) / 2000.0}]
    insert_buffer -buffer_cell [lindex $::env(CTS_SPLIT_BUFFER) 0] -load_pins $far -location [list $x $y] \
      -buffer_name "clock_repeater_$::repeated" -net_name "clock_repeater_net_$::repeated"
    puts [format "cts_finish: %s net %s at %.1f ps, %d far loads given a buffer at (%.1f, %.1f)" $kind $name $worst \
      [llength $far] $x $y]
  }
  return $count
}

# Trunks first, then leaves, in up to three rounds, since a new twin or buffer loads the net above it. Each step that moves clock pins is followed by this repair.
proc repair_tree {step} {
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    foreach kind {trunk leaf} {
      use_wire_figure $kind
      set resized [upsize_clock_drivers $kind]
      set twins [twin_buffers $kind]
      use_wire_figure $kind
      incr resized [upsize_clock_drivers $kind]
      # Estimate again before insert_buffer, which stops with EST-0104 on nets that a master swap left without parasitics
      use_wire_figure $kind
      set repeats [repeat_far_loads $kind]
      puts "cts_finish: $step, round $round, $kind nets, $resized drivers resized, $twins twinned, $repeats given a buffer"
      incr changed [expr {$resized + $twins + $repeats}]
    }
    if {$changed == 0} break
  }
  detailed_placement
  use_wire_figure trunk
}

repair_tree "after the split"

# Hang each clock gate on the trunk net near it whose arrival brings the gate's registers closest to the ungated registers' mean arrival.
# The trunk's levels mix wire and cell delay as the gated branches do, so a branch balanced so at the slow corner stays close at the fast one.
set core_net [[$block findBTerm core_clk] getNet]
lassign [tree_below $core_net] trunk_sinks clock_gates trunk_nets
set target [mean_arrival $trunk_sinks]
set taps {}
foreach net $trunk_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![regexp {^BUF} [[$driver_inst getMaster] getName]]} continue
  lassign [$driver_inst getLocation] x y
  set pin [get_pins "[$driver_inst getName]/[[$driver getMTerm] getName]"]
  lappend taps [list $net [get_property $pin arrival_max_rise] $x $y]
}
puts [format "cts_finish: ungated registers' mean arrival %.1f ps, %d trunk nets to hang gates on" $target [llength $taps]]
set reach [expr {int($::env(CTS_GATE_REACH_UM) * 1000)}]
foreach gate $clock_gates {
  set output_net [[$gate findITerm GCLK] getNet]
  lassign [tree_below $output_net] sinks
  if {[llength $sinks] == 0} continue
  set clock_pin [get_pins "[$gate getName]/CLK"]
  set gate_arrival [get_property $clock_pin arrival_max_rise]
  set branch [mean_arrival $sinks]
  lassign [$gate getLocation] gate_x gate_y
  set current [[$gate findITerm CLK] getNet]
  set best $current
  set best_error [expr {abs($branch - $target)}]
  foreach tap $taps {
    lassign $tap net arrival x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} continue
    set error [expr {abs($branch + $arrival - $gate_arrival - $target)}]
    if {$error < $best_error - 3.0} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne $current} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best
  }
  puts [format "cts_finish: %s, %d registers, mean arrival %.1f ps, hung on %s, expected %.1f ps off the ungated mean" \
    [$gate getName] [llength $sinks] $branch [$best getName] $best_error]
}
estimate_parasitics -placement

repair_tree "after the gates"

# Port registers: the specification holds each register behind a port within 5% of the period of the mean register clock arrival.
# Give the registers of one leaf that lie farther than that bar less a margin from the mean a leaf buffer of their own, on the nearby net of their branch (behind the same clock gate, or none) from which they arrive closest to the mean. The builder's estimate is used here, since its mean insertion delay came within 3 ps of the extraction on eco 8.
source $::env(PROJECT_ROOT)/flow/port_registers.tcl
set ::port_registers [find_port_registers $block]
set port_limit [expr {$::env(CTS_PORT_SKEW) - $::env(CTS_PORT_SKEW_MARGIN)}]
set port_reach [expr {int($::env(CTS_PORT_REACH_UM) * 1000)}]
proc branch_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no branch root above [$net getName]"
}
proc port_register_spread {stage} {
  global port_registers
  foreach clock [all_clocks] {
    set arrivals {}
    set ports {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set cell [get_cells -of_objects $pin]
      if {[string match fakeram* [get_property $cell ref_name]]} continue
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      if {[dict exists $port_registers [string map {\\ {}} [get_full_name $cell]]]} {
        lappend ports [list $arrival $pin]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set ports [lsort -real -index 0 $ports]
    puts [format "cts_finish: %s, %s port registers %.1f to %.1f ps from the mean %.1f ps" $stage [get_name $clock] \
      [expr {[lindex $ports 0 0] - $mean}] [expr {[lindex $ports end 0] - $mean}] $mean]
  }
}
set leaf_groups 0
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # late or early port registers, by their leaf net
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set key [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {![dict exists $::port_registers $key]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $mean) <= $port_limit} continue
    set inst [lindex [dict get $::port_registers $key] 1]
    set clock_pin [$inst findITerm CLK]
    dict lappend groups [[$clock_pin getNet] getName] [list $clock_pin $arrival]
  }

  # clock nets to hang a new leaf on
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set load_arrivals {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend load_arrivals [get_property [sta_pin $iterm] arrival_max_rise]
      }
    }
    if {[llength $load_arrivals] == 0} continue
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net [expr {[tcl::mathop::+ {*}$load_arrivals] / [llength $load_arrivals]}] $x $y]
  }

  dict for {leaf_name members} $groups {
    set leaf [$block findNet $leaf_name]
    set leaf_driver [[$leaf getFirstOutput] getInst]
    if {![regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
      puts "cts_finish: [llength $members] port registers on $leaf_name, driven by [$leaf_driver getName], have no leaf buffer to stand in for"
      continue
    }
    set leaf_input [get_property [sta_pin [$leaf_driver findITerm A]] arrival_max_rise]
    set sum_x 0.0
    set sum_y 0.0
    set sum_arrival 0.0
    foreach member $members {
      lassign $member clock_pin arrival
      lassign [$clock_pin getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set sum_arrival [expr {$sum_arrival + $arrival}]
    }
    set count [llength $members]
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]
    set group_arrival [expr {$sum_arrival / $count}]
    set leaf_delay [expr {$group_arrival - $leaf_input}]
    set root [branch_root $leaf]
    set best ""
    set best_error [expr {abs($group_arrival - $mean)}]
    foreach candidate $candidates {
      lassign $candidate net load_arrival x y
      if {abs($x - $center_x) + abs($y - $center_y) > $port_reach} continue
      set error [expr {abs($load_arrival + $leaf_delay - $mean)}]
      if {$error < $best_error && $error <= $port_limit - 5.0 && [branch_root $net] eq $root} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      puts [format "cts_finish: %d port registers on %s, %.1f ps from the mean %.1f ps, have no better net within reach" \
        $count $leaf_name [expr {$group_arrival - $mean}] $mean]
      continue
    }
    set loads 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == $count} {
      [$leaf_driver findITerm A] disconnect
      [$leaf_driver findITerm A] connect $best
      puts [format "cts_finish: %d port registers on %s, %.1f ps from the mean %.1f ps, its leaf buffer hung on %s, expected %.1f ps from it" \
        $count $leaf_name [expr {$group_arrival - $mean}] $mean [$best getName] $best_error]
      continue
    }
    incr leaf_groups
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clock_port_leaf_$leaf_groups"]
    set port_net [odb::dbNet_create $block "clock_port_leaf_net_$leaf_groups"]
    $port_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $port_net
    foreach member $members {
      set clock_pin [lindex $member 0]
      $clock_pin disconnect
      $clock_pin connect $port_net
    }
    $buffer setLocation [expr {int($center_x)}] [expr {int($center_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts_finish: %d port registers on %s, %.1f ps from the mean %.1f ps, given a leaf buffer on %s, expected %.1f ps from it" \
      $count $leaf_name [expr {$group_arrival - $mean}] $mean [$best getName] $best_error]
  }
}
global_connect
estimate_parasitics -placement
port_register_spread "after the port leaves"

repair_tree "after the port leaves"

# Report what is left over the target, on both figures.
foreach kind {trunk leaf} {
  use_wire_figure $kind
  set over [clock_nets_over_target $kind]
  puts [format "cts_finish: %d %s nets over the %.1f ps target at the slow corner" [llength $over] $kind $::env(CTS_CLOCK_SLEW)]
  foreach entry $over {
    puts [format "cts_finish:   %s %.1f ps" {*}$entry]
  }
}

# Time the rest on the builder's estimate, whose insertion delay matched the extraction.
use_wire_figure trunk
port_register_spread "after the clock repair"

# Rebuild the port budgets on the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
stage_report "cts_finish before repair"

# Repair setup and hold with propagated clocks.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report "cts_finish after repair"
port_register_spread "after repair"
