# Pupuke-DBF scan chain trace
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAINS)
set table_file $::env(SCAN_TABLE)
set chains 8
puts "scan_trace: $netlist against $chain_file"

# libraries and netlist
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $netlist
link_design pupuke_dbf
set block [ord::get_db_block]

# Read the chain file: chain, position and instance on each line, split by commas or spaces.
set listed [dict create]
set counts [dict create]
set channel [open $chain_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  set fields [split [regsub -all {[,\s]+} [string trim $line] " "] " "]
  if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 0]] || ![string is integer -strict [lindex $fields 1]]} {
    error "$chain_file line $line_number is not chain, position, instance: $line"
  }
  lassign $fields chain position name
  if {$chain < 0 || $chain >= $chains} {
    error "$chain_file line $line_number names chain $chain"
  }
  if {![dict exists $counts $chain]} {
    dict set counts $chain 0
  }
  if {$position != [dict get $counts $chain]} {
    error "$chain_file line $line_number gives position $position out of order"
  }
  dict incr counts $chain
  dict lappend listed $chain [string map {\\ {}} $name]
}
close $channel
if {[dict size $listed] != $chains} {
  error "$chain_file lists [dict size $listed] chains, expected $chains"
}

# Follow a chain back from scan_out to scan_in, counting flops and inversions.
set table [open $table_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set flops {}
  set inversions 0
  set buffers 0
  set latches 0
  while {1} {
    set ports [lsearch -all -inline -not -exact [lmap term [$net getBTerms] {$term getName}] "scan_out\[$chain\]"]
    if {"scan_in\[$chain\]" in $ports} {
      break
    }
    if {[llength $ports] > 0} {
      error "chain $chain reaches port [lindex $ports 0] in place of scan_in\[$chain\]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "chain $chain: net [$net getName] has no driver and is not scan_in\[$chain\]"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]

    # Step back through the driving cell.
    if {[regexp {^SDFH} $master_name]} {
      lappend flops [string map {\\ {}} [$inst getName]]
      incr inversions
      set input SI
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      incr buffers
      set input A
    } elseif {[regexp {^INV} $master_name]} {
      incr inversions
      incr buffers
      set input A
    } elseif {[regexp {^DLL} $master_name]} {
      incr latches
      set input D
    } else {
      error "chain $chain: [$inst getName] ($master_name) drives the chain"
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      error "chain $chain: [$inst getName]/$input is unconnected"
    }
    if {[llength $flops] > 100000} {
      error "chain $chain: no scan_in after 100000 flops"
    }
  }
  set flops [lreverse $flops]

  # Compare with the chain file.
  set expected [dict get $listed $chain]
  if {[llength $flops] != [llength $expected]} {
    error "chain $chain: [llength $flops] flops in the netlist, [llength $expected] in $chain_file"
  }
  for {set position 0} {$position < [llength $flops]} {incr position} {
    if {[lindex $flops $position] ne [lindex $expected $position]} {
      error "chain $chain position $position: [lindex $flops $position] in the netlist, [lindex $expected $position] in $chain_file"
    }
  }
  puts $table "$chain [llength $flops] [expr {$inversions % 2}]"
  puts "scan_trace: chain $chain: [llength $flops] flops, $inversions inversions, $buffers buffers or inverters, $latches lockup latches"
}
close $table
puts "scan_trace: wrote $table_file"
