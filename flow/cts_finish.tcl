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
