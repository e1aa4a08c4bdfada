# Pupuke-DBF final report completion
source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# Read the extracted parasitics into each corner, since the stock report reads them into one.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report "final_finish"
