# Pupuke-DBF shift-mode hold on the routed database, in a session of its own
# The flow's own constraints time the shift paths but drop the hold check of the reset pins, which the functional mode does not need; the shift mode checks them against the tester's clock. This session reads the shift-mode constraints and the extracted wires and writes each endpoint whose hold slack is under the margin at either corner, for the routed repair to mend.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
set margin $::env(ECO_SHIFT_HOLD_MARGIN)
set out [open $::env(RESULTS_DIR)/5_4_shift_hold.txt.part w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $out [format "%s %.2f" $pin $slack]
  puts [format "shift_hold: %s hold %.1f ps from %s" $pin $slack [get_full_name [get_property $path startpoint]]]
  incr count
}
close $out
file rename -force $::env(RESULTS_DIR)/5_4_shift_hold.txt.part $::env(RESULTS_DIR)/5_4_shift_hold.txt
report_checks -path_delay min -group_path_count 3 -digits 1
puts [format "shift_hold: %d endpoints under %.1f ps, worst hold %.1f ps" $count $margin [expr {[sta::worst_slack_cmd min] * 1e12}]]
