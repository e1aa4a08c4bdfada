# Pupuke-DBF clock driver steps, shared by the tree step and the routed repair

# Drive strengths in order. A driver steps to SLVT first, then up one drive at a time in SLVT.
set ::buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set ::gate_steps {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
proc next_drive {master steps} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master all base flavor]} {
    return ""
  }
  set index [lsearch -exact $steps $base]
  if {$index < 0} {
    return ""
  }
  if {$flavor ne "SL"} {
    return "${base}_ASAP7_75t_SL"
  }
  if {$index + 1 >= [llength $steps]} {
    return ""
  }
  return "[lindex $steps [expr {$index + 1}]]_ASAP7_75t_SL"
}
proc next_clock_drive {master} {
  return [next_drive $master [expr {[regexp {^ICG} $master] ? $::gate_steps : $::buffer_steps}]]
}
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the worst slew at a net's driver and loads, over the corners loaded
proc clock_net_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $worst
}

# clock nets with a driver whose loads are over a slew, as {name worst} pairs
proc clock_nets_over {block slew} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} continue
    set worst [clock_net_worst $net]
    if {$worst > $slew} {
      lappend over [list [$net getName] $worst]
    }
  }
  return $over
}
