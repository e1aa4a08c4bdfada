# Pupuke-DBF port registers

# Follow each data port through logic to its registers, as the sign-off's port-skew check does, and return a dictionary from register name (escapes removed) to its port and instance. Clocks, scan, test and resets are left out, since no budget of theirs counts from the register clock.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}
proc find_port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(core_clk|ring_clk|scan_en|test_mode|core_rst_n|ring_rst_n)$} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    set seen [dict create]
    for {set depth 0} {[llength $front] && $depth < 40} {incr depth} {
      set next {}
      foreach n $front {
        if {[dict exists $seen [$n getName]]} continue
        dict set seen [$n getName] 1
        foreach iterm [$n getITerms] {
          set inst [$iterm getInst]
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          if {[is_register $inst]} {
            dict set found [string map {\\ {}} [$inst getName]] [list $name $inst]
            continue
          }
          if {[[$inst getMaster] isBlock]} continue
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] eq "CLOCK"} continue
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next $other_net
            }
          }
        }
      }
      set front $next
    }
  }
  return $found
}
