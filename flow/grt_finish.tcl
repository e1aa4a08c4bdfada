# Pupuke-DBF global routing completion
source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# Repair here rather than in the stock step, because its hold repair stalls on shift-path endpoints and never ends; an iteration limit bounds it.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup, then hold
estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold -max_iterations $::env(GRT_HOLD_ITERATIONS)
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
