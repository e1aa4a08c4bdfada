# Pupuke-DBF scan chain stitching
source $::env(PROJECT_ROOT)/flow/scan_order.tcl

# cells
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core_y [[$block getCoreArea] yMin]

# Place a new cell at a location and mark it placed.
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch each chain from its scan_in buffer to its scan_out buffer.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [dict get $orders $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  lassign [$scan_in getFirstPinLocation] found pin_x pin_y

  # Buffer scan_in into the first flop.
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_at $in_buffer $pin_x $core_y
  [$in_buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $shift_net

  # Link each flop's shift input to the output of the one before it.
  set previous ""
  set position 0
  foreach flop $order {
    if {$previous ne "" && [dict exists $in_ring $flop] && ![dict exists $in_ring $previous]} {
      # Hold core data for half a cycle in a latch that is open while core_clk is low, ahead of the ring flops.
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      lassign [$previous getLocation] x y
      place_at $latch $x $y
      [$latch findITerm D] connect $shift_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set shift_net [odb::dbNet_create $block "scan_lockup_out_$chain"]
      [$latch findITerm Q] connect $shift_net
    }
    set shift_input [$flop findITerm SI]
    $shift_input disconnect
    $shift_input connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
    puts $report "$chain $position [$flop getName]"
    set previous $flop
    incr position
  }

  # Replace the tie on scan_out by a buffer from the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie"
    }
    odb::dbInst_destroy $tie
  }
  lassign [$scan_out getFirstPinLocation] found pin_x pin_y
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_at $out_buffer $pin_x $core_y
  [$out_buffer findITerm A] connect $shift_net
  [$out_buffer findITerm Y] connect $out_net
  puts "scan_stitch: chain $chain has $position flops, ends on [[lindex $order end] getName]"
}
close $report

# Stop where a flop still shifts from itself.
foreach flop [concat $core_flops $ring_flops] {
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    error "[$flop getName] is on no chain"
  }
}

# Connect the supplies of the new cells.
global_connect
puts "scan_stitch: wrote $::env(REPORTS_DIR)/scan_chains.txt"
