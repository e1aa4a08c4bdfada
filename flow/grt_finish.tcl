# Pupuke-DBF global routing completion
source $::env(PROJECT_ROOT)/flow/stage_report.tcl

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
