# Pupuke-DBF global routing completion
source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# antennas
# Repair with a 30% margin on the ratio, so that nets rerouted later stay under the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report the tree and slack on global-route parasitics.
estimate_parasitics -global_routing
stage_report "grt_finish"
