# Pupuke-DBF routing after the routed repair
# The repair runs in a session of its own, because its extracted parasitics and the router together needed 37 GB.
source $::env(SCRIPTS_DIR)/load.tcl
# The repair's database by default, or that of a round of the check on the extraction (ECO_ROUTE_DB).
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

# Take the wires off nets that meet a pin only by a planar wire inside a first-pass routing worker (7 by 7 global-route cells) that holds none of the pin's access points.
# The router's first pass on a routed database reads every such net in every worker, and stops with DRT-1231 at a pin that its wire touches in a worker without an access point. Release 1.1 met this on the scan-enable pins of untouched SDFHx1 flops, whose M2 bar the wire left at a worker edge 1 um from the access point.
source $::env(PROJECT_ROOT)/flow/route_contacts.tcl
set blind_nets [blind_contact_nets $block]
foreach net $blind_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "eco_route: wires taken off [llength $blind_nets] nets that meet a pin outside its access point's routing worker"

# Take the wires off the nets of the pins that an earlier attempt found without an access point (DRT-1231), which can be pins of untouched cells beside a new one, so that the router routes them afresh on their guides.
if {[info exists ::env(ECO_ROUTE_CLEAR)] && [file readable $::env(ECO_ROUTE_CLEAR)]} {
  set channel [open $::env(ECO_ROUTE_CLEAR)]
  set cleared 0
  foreach pin_name [lsort -unique [split [string trim [read $channel]] "\n"]] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: no net at $pin_name"
    }
    if {[[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr cleared
    }
  }
  close $channel
  puts "eco_route: wires taken off $cleared nets of pins without access points"
}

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
