# Pupuke-DBF scan chain order
set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set bin [expr {5 * [$block getDefUnits]}]

# Follow a clock pin's net back through clock gates and buffers to its port.
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Follow a clock pin's net back through buffers to the clock gate that drives it, or to its port.
proc clock_gate {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Order flops along a serpentine over bins of y, north or south.
proc serpentine {flops direction bin} {
  set rows {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {$y / $bin}] [list $x $flop]
  }
  set bins [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} {
    set bins [lreverse $bins]
  }
  set order {}
  set eastward 1
  foreach row_index $bins {
    set row [lsort -integer -index 0 [dict get $rows $row_index]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Give the flops of each clock gate a serpentine of their own, taking the gates in order of mean y.
# A shift link between two gates spans two branches of the tree that share only its top, so its hold check sees the skew between the branches and gets little pessimism removal. On release 1.1 the 3,789 such links took 5,975 of the 7,700 hold buffers on the shift inputs.
proc gate_serpentine {flops direction bin} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [dict get $::flop_gate $flop] $flop
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex [$flop getLocation] 1]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set keyed [lsort -real -index 0 $keyed]
  if {$direction eq "south"} {
    set keyed [lreverse $keyed]
  }
  set order {}
  foreach entry $keyed {
    lappend order {*}[serpentine [lindex $entry 1] $direction $bin]
  }
  return $order
}

# Order a strip of flops north along its west half and back south along its east half, so that it starts and ends near the south pins.
proc strip_order {flops bin} {
  set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [$flop getLocation] 0] $flop}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
  return [concat [gate_serpentine $west north $bin] [gate_serpentine $east south $bin]]
}

# Move a synchronizer's first stage away from the end of a chain.
proc end_clear {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match *first_stage* [[lindex $order $i] getName]]} break
  }
  if {$i < 0} {
    error "every flop of a chain is a synchronizer first stage"
  }
  set last [expr {[llength $order] - 1}]
  set flop [lindex $order $i]
  set order [lreplace $order $i $i]
  return [linsert $order $last $flop]
}

# Count the links of an order whose two flops sit behind different clock gates.
proc gate_changes {order} {
  set changes 0
  set previous ""
  foreach flop $order {
    set gate [dict get $::flop_gate $flop]
    if {$previous ne "" && $gate ne $previous} {
      incr changes
    }
    set previous $gate
  }
  return $changes
}

# Collect the scan flops by clock domain and note each one's clock gate.
set domains [dict create core_clk {} ring_clk {}]
set ::flop_gate [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {![string match SDFH* $master]} {
    error "[$inst getName] ($master) is not a rising-edge scan flop"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
  dict set ::flop_gate $inst [clock_gate $clock_net]
}
set core_flops [dict get $domains core_clk]
set ring_flops [dict get $domains ring_clk]
set in_ring [dict create]
foreach flop $ring_flops {
  dict set in_ring $flop 1
}
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
puts "scan_stitch: [llength $core_flops] core_clk flops, [llength $ring_flops] ring_clk flops"

# Size the chains so that chain 7, which also holds the ring flops, is as long as the others.
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
lset sizes 7 [expr {[lindex $sizes 7] - [llength $ring_flops]}]
if {[lindex $sizes 7] < 1} {
  error "the ring flops alone outnumber a chain"
}

# Give chain 7 the strip next to the ring flops, and the other chains the strips from west to east.
set ring_x 0.0
foreach flop $ring_flops {
  set ring_x [expr {$ring_x + [lindex [$flop getLocation] 0]}]
}
set ring_x [expr {$ring_x / max(1, [llength $ring_flops])}]
set die [$block getDieArea]
set strip_chains {0 1 2 3 4 5 6}
if {$ring_x < ([$die xMin] + [$die xMax]) / 2} {
  set strip_chains [linsert $strip_chains 0 7]
} else {
  lappend strip_chains 7
}

# Cut the core flops into strips by x.
set by_x [lsort -integer -index 0 [lmap flop $core_flops {list [lindex [$flop getLocation] 0] $flop}]]
set start 0
set orders [dict create]
foreach chain $strip_chains {
  set size [lindex $sizes $chain]
  set strip [lmap entry [lrange $by_x $start [expr {$start + $size - 1}]] {lindex $entry 1}]
  incr start $size
  dict set orders $chain [strip_order $strip $bin]
}

# Close chain 7 with the ring flops, and keep synchronizer first stages off the chain ends.
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [dict get $orders $chain]
  if {$chain == 7} {
    set order [concat $order [serpentine $ring_flops north $bin]]
  }
  set order [end_clear $order]

  # Start the chain at the flop nearest its scan_in pin, so that the shift input reaches it without a long wire.
  # Take it from the first gate's flops only, so that the move adds no link between gates.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  lassign [$scan_in getFirstPinLocation] found pin_x pin_y
  set first_gate [dict get $::flop_gate [lindex $order 0]]
  set head 0
  set head_distance -1
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set flop [lindex $order $index]
    if {[dict get $::flop_gate $flop] ne $first_gate} break
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$head_distance < 0 || $distance < $head_distance} {
      set head $index
      set head_distance $distance
    }
  }
  set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
  dict set orders $chain $order
  puts [format "scan_stitch: chain %d starts at %s, %.1f um from its scan_in pin, %d links between clock gates" $chain \
    [[lindex $order 0] getName] [expr {$head_distance / 1000.0}] [gate_changes $order]]
}
