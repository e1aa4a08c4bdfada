# Pupuke-DBF global routing completion
source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# Step up the clock drivers whose nets the guides leave over the target at the slow corner. Leaf nets route on the signal layers, and some bank register leaves read 64 to 67 ps here against under 40 ps on the tree step's estimate. The incremental route below legalizes the resized drivers and reroutes their nets.
source $::env(PROJECT_ROOT)/flow/clock_drive.tcl
estimate_parasitics -global_routing
set block [ord::get_db_block]
set resized 0
foreach entry [clock_nets_over $block $::env(GRT_CLOCK_SLEW)] {
  lassign $entry name worst
  set net [$block findNet $name]
  set inst [[$net getFirstOutput] getInst]
  set from [[$inst getMaster] getName]
  while {$worst > $::env(GRT_CLOCK_SLEW)} {
    set next [next_clock_drive [[$inst getMaster] getName]]
    if {$next eq ""} break
    $inst swapMaster [[ord::get_db] findMaster $next]
    set worst [clock_net_worst $net]
  }
  if {[[$inst getMaster] getName] ne $from} {
    incr resized
  }
  puts [format "grt_finish: clock net %s, driver %s from %s to %s, worst slew %.1f ps" $name [$inst getName] $from \
    [[$inst getMaster] getName] $worst]
}
puts "grt_finish: $resized clock drivers resized on the guides"

# Estimate from placement once, since the resizer refuses guide parasitics after a database edit (EST-0104) until they are estimated afresh.
estimate_parasitics -placement

# Repair here rather than in the stock step, because its hold repair stalls on shift-path endpoints and never ends. A buffer budget bounds it, since it ignored an iteration limit.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup, then hold
estimate_parasitics -global_routing
repair_timing_helper -setup
# Let hold repair stop at its buffer budget, which it reports as an error (RSZ-0060), and go on with the mending below.
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT)} message]} {
  puts "grt_finish: hold repair stopped: $message"
}

# Mend the hold misses that repair leaves.
source $::env(PROJECT_ROOT)/flow/hold_mend.tcl
mend_hold -global_routing 3
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# antennas
# Repair with a 30% margin on the ratio, so that nets rerouted later stay under the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report the tree and slack on global-route parasitics.
estimate_parasitics -global_routing
stage_report "grt_finish"
