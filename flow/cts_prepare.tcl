# Pupuke-DBF clock tree preparation

# clock wire estimate
# Estimate clock wires on M5, where the trunks run: the platform's clock figure is about 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5

# Take each SRAM clock gate off the tree, so that the tree builder puts no SRAM on a macro tree of its own; the gate is hung on the register tree once that is built.
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sram_clock [[$inst findITerm clk] getNet]
  set gate [[$sram_clock getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is clocked by [[$gate getMaster] getName], not by its own clock gate"
  }

  # Move the gate into the channel beside the SRAM's clock pin, so that it drives a short wire; the placer had left some far away with their enable logic.
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set macro [$inst getBBox]
  set gate_width [[$gate getMaster] getWidth]
  set gate_height [[$gate getMaster] getHeight]
  if {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax])} {
    set x [expr {[$macro xMin] - $gate_width - 1000}]
  } else {
    set x [expr {[$macro xMax] + 1000}]
  }
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $gate_height)}]
  $gate setLocation $x $y

  # Drive the SRAM clock pin through a BUFx8: its 25 fF would give an ICGx1 about 330 ps of slew at the slow corner.
  set sram_pin [$inst findITerm clk]
  $sram_pin disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] "[$gate getName]_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $sram_clock
  set buffered [odb::dbNet_create $block "[$sram_clock getName]_buffered"]
  $buffered setSigType CLOCK
  [$buffer findITerm Y] connect $buffered
  $sram_pin connect $buffered
  set gate_input [$gate findITerm CLK]
  set root [$gate_input getNet]
  $gate_input disconnect
  lappend ::sram_clock_gates [list [$gate getName] [$root getName]]
}
global_connect
puts "cts_prepare: took [llength $::sram_clock_gates] SRAM clock gates off the tree"
