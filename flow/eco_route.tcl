# Pupuke-DBF routing after the routed repair
# The repair runs in a session of its own, because its extracted parasitics and the router together needed 37 GB.
source $::env(SCRIPTS_DIR)/load.tcl
# The repair's database by default, or the clock round's (ECO_ROUTE_DB).
set route_db 5_4_eco_edit.odb
if {[info exists ::env(ECO_ROUTE_DB)]} {
  set route_db $::env(ECO_ROUTE_DB)
}
load_design $route_db 5_route.sdc
source $::env(PROJECT_ROOT)/flow/grt_layers.tcl

# The repair session took the wires off the changed nets only and gave those nets new guides by incremental global routing, so the detailed router keeps every other wire. A full global route here would give every net new guides away from its wires.
set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
puts "eco_route: $open nets to route"

# detailed route, then antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/[string map {_edit {}} [file rootname $route_db]]_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/[string map {_edit {}} [file rootname $route_db]]_antennas.log
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "eco_route: done"
