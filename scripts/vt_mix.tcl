# Pupuke-DBF Vt mix and leakage
set database $::env(VT_DATABASE)
set corner $::env(VT_CORNER)
if {$corner ni {SS TT}} {
  error "VT_CORNER is $corner, expected SS or TT"
}
puts "vt_mix: $database at the $corner corner"

# Liberty of every flavor at one corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {R L SL} {
  set files [glob -nocomplain $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${flavor}VT_${corner}_nldm_*.lib*]
  if {[llength $files] != 5} {
    error "found [llength $files] ${flavor}VT $corner Liberty files in $library_dir, expected 5"
  }
  foreach file $files {
    read_liberty $file
  }
}

# The SRAM views are typical only, so their leakage is the same at both corners.
foreach macro {fakeram7_64x256 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}
read_db $database

# classify the cells
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set skipped [dict create]
set checked_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]

  # Leave out macros, taps and fill (filler and decap cells are CORE_SPACER).
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    dict incr skipped $type
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
    error "cell [$inst getName] of master $master_name ($type) has no Vt suffix"
  }
  if {![dict exists $checked_masters $master_name]} {
    if {[llength [get_lib_cells -quiet */$master_name]] == 0} {
      error "master $master_name has no $corner Liberty cell, so its leakage would be lost"
    }
    dict set checked_masters $master_name 1
  }
  dict incr counts $flavor
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  error "no standard cells in $database"
}
dict for {type count} $skipped {
  puts [format "vt_mix: left out %6d %s" $count $type]
}

# percentages against the bars
set failed 0
puts [format "vt_mix: %-5s %8s %8s  %s" flavor cells share bar]
foreach {flavor label bar} {SL SLVT "at most 35%" L LVT "" R RVT "at least 35%"} {
  set count [dict get $counts $flavor]
  set share [expr {100.0 * $count / $cells}]
  set verdict ""
  if {$flavor eq "SL" && $share > 35.0} {
    set verdict "  MISSED"
    set failed 1
  }
  if {$flavor eq "R" && $share < 35.0} {
    set verdict "  MISSED"
    set failed 1
  }
  puts [format "vt_mix: %-5s %8d %7.1f%%  %s%s" $label $count $share $bar $verdict]
}
puts [format "vt_mix: total %8d" $cells]

# leakage by group
# The power query returns internal, switching, leakage and total power for the design and then for each group.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  error "design_power returned [llength $power] values, expected 24"
}
set position 4
foreach group {sequential combinational clock macro pad} {
  puts [format "vt_mix: leakage %-13s %8.3f mW (%s)" $group [expr {1000.0 * [lindex $power [expr {$position + 2}]]}] $corner]
  incr position 4
}
puts [format "vt_mix: leakage %-13s %8.3f mW (%s)" total [expr {1000.0 * [lindex $power 2]}] $corner]

# leakage by flavor
set flavor_leakage [dict create R 0.0 L 0.0 SL 0.0]
foreach cell [get_cells *] {
  set library_cell [$cell liberty_cell]
  if {$library_cell eq "NULL"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_full_name $library_cell] -> flavor]} {
    dict set flavor_leakage $flavor [expr {[dict get $flavor_leakage $flavor] + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
  }
}
set cell_leakage 0.0
foreach {flavor label} {SL SLVT L LVT R RVT} {
  set cell_leakage [expr {$cell_leakage + [dict get $flavor_leakage $flavor]}]
  puts [format "vt_mix: leakage %-13s %8.3f mW (%s)" $label [expr {1000.0 * [dict get $flavor_leakage $flavor]}] $corner]
}

# The flavors must add up to the standard-cell groups, or some cell's leakage was lost.
set group_leakage [expr {[lindex $power 6] + [lindex $power 10] + [lindex $power 14]}]
if {abs($cell_leakage - $group_leakage) > 0.001 * $group_leakage} {
  error [format "leakage by flavor adds up to %.4f mW, the groups to %.4f mW" [expr {1000.0 * $cell_leakage}] [expr {1000.0 * $group_leakage}]]
}

if {$failed} {
  puts "vt_mix: failed"
  exit 1
}
puts "vt_mix: passed"
