# Pupuke-DBF stage report

# Report insertion, skew and slew of the clock tree, and slack at each corner.
proc stage_report {stage} {
  report_clock_skew
  report_clock_latency

  # register and SRAM arrivals
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  set srams [dict create]
  foreach pin $sram_pins {
    dict set srams [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[dict exists $srams [get_full_name $pin]]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%s: %s register clock arrival %.1f to %.1f ps, mean %.1f ps, at the slow corner" \
      $stage [get_name $clock] [lindex $arrivals 0] [lindex $arrivals end] $mean]
  }
  set sram_arrivals [lsort -real [dict values $srams]]
  puts [format "%s: SRAM clock arrival %.1f to %.1f ps, at the slow corner" \
    $stage [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]

  # clock slew
  set sinks [concat [all_registers -clock_pins] $sram_pins]
  set tree {}
  foreach cell [get_cells -filter "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ ICG*"] {
    lappend tree {*}[get_pins -of_objects $cell]
  }
  foreach {group pins} [list "register and SRAM clock pins" $sinks "tree pins" $tree] {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      if {![sta::is_clock $pin]} continue
      set slew [get_property $pin slew_max]
      if {$slew > 60.0} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "%s: clock slew at %s worst %.1f ps at %s, %d over 60 ps, at the slow corner" $stage $group $worst $worst_pin $over]
  }

  # slack
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner $::env(CORNERS) {
    puts "$stage: worst endpoints at $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  }
}
