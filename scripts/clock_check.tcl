# Pupuke-DBF clock tree check
set database $::env(CLOCK_DATABASE)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc_file [file join [file dirname [info script]] .. constraints $mode.sdc]
if {[info exists ::env(CLOCK_SDC)]} {
  set sdc_file $::env(CLOCK_SDC)
}
if {$corner ni {slow fast}} {
  error "CLOCK_CORNER is $corner, expected slow or fast"
}
if {![file readable $sdc_file]} {
  error "no SDC for mode $mode: $sdc_file"
}
puts "clock_check: $database, $corner corner, $mode mode"

# Liberty of one corner only, because a second corner loaded in the same session mixes the latencies.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach flavor {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_$date.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${flavor}VT_${process}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}
read_db $database
set block [ord::get_db_block]

# Let the SDC take its port budgets from the built tree.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so lift the shift mode's hold on scan_en to reach the gated registers. Their tree is the same in both modes.
set sdc_channel [open $sdc_file]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {[regexp -line {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]} $sdc_text]} {
  unset_case_analysis [get_ports scan_en]
  puts "clock_check: scan_en released from its case value of 1 for the tree measurement"
}

# parasitics: extracted, from the global route's guides, or estimated from placement with the platform's wire figures or those of a given file (the tree step's clock estimate)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_TRUNK_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_TRUNK_LAYER)
  puts "clock_check: clock wires estimated on $::env(CLOCK_TRUNK_LAYER)"
}
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock_check: parasitics from $::env(CLOCK_SPEF)"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
  puts "clock_check: parasitics estimated from the global route"
} elseif {![info exists ::env(CLOCK_PARASITICS)] || $::env(CLOCK_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
  puts "clock_check: parasitics estimated from placement"
} else {
  error "CLOCK_PARASITICS is $::env(CLOCK_PARASITICS), expected placement or global_routing"
}

# Take the limit from the SDC's clock-path max transition, else the kit's clock-pin limit.
set limit_ps 60.0
set limit_source "the kit's clock-pin limit"
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_max_transition\s} $line]} continue
  if {[string first -clock_path $line] < 0} continue
  if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s} "$line " -> value]} {
    error "cannot read the limit in: $line"
  }
  if {$limit_source ne "the SDC's clock-path max transition" || $value < $limit_ps} {
    set limit_ps $value
  }
  set limit_source "the SDC's clock-path max transition"
}
# A stage before the extraction is held to a tighter target of its own, given as CLOCK_LIMIT.
if {[info exists ::env(CLOCK_LIMIT)]} {
  if {![string is double -strict $::env(CLOCK_LIMIT)] || $::env(CLOCK_LIMIT) <= 0 || $::env(CLOCK_LIMIT) > $limit_ps} {
    error "CLOCK_LIMIT is $::env(CLOCK_LIMIT), expected a number of ps above 0 and at most $limit_ps"
  }
  set limit_ps $::env(CLOCK_LIMIT)
  set limit_source "the stage's target"
}
puts [format "clock_check: slew limit %.1f ps (%s)" $limit_ps $limit_source]

# Every tree pin's slew and every sink's arrival can be written to a file, to compare one stage with another.
set pin_file ""
if {[info exists ::env(CLOCK_PIN_FILE)]} {
  set pin_file [open $::env(CLOCK_PIN_FILE) w]
}

# Collect a clock's tree from its port down to the clock pins of registers and macros.
proc tree_pins {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock port $port_name has no net"
  }
  set stages {}
  set sinks {}
  set nets [list [list [$port getNet] ungated]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net branch
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set master_name [$master getName]

      # registers, latches and macros end the tree
      set terminal [[$iterm getMTerm] getName]
      if {[regexp {^ICG} $master_name] && $terminal ne "CLK"} {
        error "$port_name reaches the enable pin $pin_name"
      }
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        if {[string tolower $terminal] ne "clk"} {
          error "$port_name reaches the data pin $pin_name"
        }
        lappend sinks [list $pin_name $master_name $branch]
        continue
      }

      # Pass through buffers, inverters and clock gates.
      if {![regexp {^(BUF|INV|CKINV|ICG|HB)} $master_name]} {
        error "$port_name reaches $pin_name of $master_name, which is no buffer, inverter, clock gate or register"
      }
      lappend stages $pin_name
      set below [expr {[regexp {^ICG} $master_name] ? [$inst getName] : $branch}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stages "[$inst getName]/[[$output getMTerm] getName]"
          lappend nets [list [$output getNet] $below]
        }
      }
    }
  }
  return [list $stages $sinks]
}

set failed 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock $clock_name has [llength $sources] sources"
  }
  set port_name [get_full_name [lindex $sources 0]]
  lassign [tree_pins $port_name] stages sinks
  if {[llength $sinks] == 0} {
    error "clock $clock_name reaches no register"
  }

  # insertion delay and skew at the registers
  set arrivals {}
  set macro_arrivals {}
  set latch_pins {}
  set branches [dict create]
  foreach sink $sinks {
    lassign $sink pin_name master_name branch
    set pin [get_pins $pin_name]
    if {[regexp {^(DHL|DLL)} $master_name]} {
      lappend latch_pins $pin_name
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      error "no clock arrival at $pin_name"
    }
    if {[string match fakeram* $master_name]} {
      lappend macro_arrivals $arrival
    } else {
      lappend arrivals [list $arrival $pin_name]
      dict lappend branches $branch $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock $clock_name reaches no flop"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  puts [format "clock_check: %s %d flops, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock_name \
    [llength $arrivals] [lindex $earliest 0] [lindex $latest 0] [expr {$total / [llength $arrivals]}] \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  puts "clock_check: $clock_name earliest [lindex $earliest 1], latest [lindex $latest 1]"

  # each gated branch's mean against the ungated registers' mean
  if {[dict exists $branches ungated] && [dict size $branches] > 1} {
    set ungated [dict get $branches ungated]
    set ungated_mean [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
    puts [format "clock_check: %s ungated %d flops, mean %.1f ps" $clock_name [llength $ungated] $ungated_mean]
    dict for {branch values} $branches {
      if {$branch eq "ungated"} continue
      set branch_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "clock_check: %s branch %s %d flops, mean %.1f ps, %+.1f ps from the ungated mean" $clock_name $branch \
        [llength $values] $branch_mean [expr {$branch_mean - $ungated_mean}]]
    }
  }
  if {[llength $macro_arrivals] > 0} {
    puts [format "clock_check: %s %d macros, insertion delay %.1f to %.1f ps" $clock_name [llength $macro_arrivals] \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  if {[llength $latch_pins] > 0} {
    puts "clock_check: $clock_name [llength $latch_pins] latches left out of the skew: [join $latch_pins { }]"
  }

  # slew at every pin of the tree
  # On placement, a net that reaches registers or macros can be judged with the figure of its own layers (CLOCK_LEAF_RC), since the global router routes such nets on the signal layers and the trunks on the clock layers.
  set slews [dict create]
  foreach pin_name [concat $stages [lmap sink $sinks {lindex $sink 0}]] {
    dict set slews $pin_name [get_property [get_pins $pin_name] slew_max]
  }
  if {[info exists ::env(CLOCK_LEAF_RC)]} {
    source $::env(CLOCK_LEAF_RC)
    estimate_parasitics -placement
    set leaf_pins 0
    foreach pin_name [dict keys $slews] {
      set pin [get_pins $pin_name]
      if {[get_property $pin direction] ne "input"} continue
      set net [get_nets -of_objects $pin]
      set leaf 0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_memory] || [regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]} {
          set leaf 1
          break
        }
      }
      if {$leaf} {
        dict set slews $pin_name [get_property $pin slew_max]
        incr leaf_pins
      }
    }
    if {[info exists ::env(CLOCK_TRUNK_LAYER)]} {
      set_wire_rc -clock -layer $::env(CLOCK_TRUNK_LAYER)
    } else {
      source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    }
    estimate_parasitics -placement
    puts "clock_check: $clock_name $leaf_pins pins on nets that reach registers or macros judged with $::env(CLOCK_LEAF_RC)"
  }
  set worst 0.0
  set worst_pin ""
  set over {}
  set pins [concat $stages [lmap sink $sinks {lindex $sink 0}]]
  foreach pin_name $pins {
    set slew [dict get $slews $pin_name]
    if {![string is double -strict $slew]} {
      error "no slew at $pin_name"
    }
    if {$pin_file ne ""} {
      puts $pin_file [format "%s %s %.2f %.2f" $clock_name $pin_name $slew [get_property [get_pins $pin_name] arrival_max_rise]]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    if {$slew > $limit_ps} {
      lappend over [list $slew $pin_name]
    }
  }
  set port_slew [get_property [get_ports $port_name] slew_max]
  if {$port_slew > $limit_ps} {
    lappend over [list $port_slew $port_name]
  }
  puts [format "clock_check: %s %d tree pins, %d sinks, port slew %.1f ps, worst slew %.1f ps at %s" $clock_name \
    [llength $pins] [llength $sinks] $port_slew $worst $worst_pin]
  if {[llength $over] > 0} {
    set failed 1
    puts "clock_check: $clock_name [llength $over] pins over [format %.1f $limit_ps] ps"
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
      puts [format "clock_check:   %8.1f ps  %s" {*}$entry]
    }
  }
}

if {$pin_file ne ""} {
  close $pin_file
}
if {$failed} {
  puts "clock_check: failed"
  exit 1
}
puts "clock_check: passed"
