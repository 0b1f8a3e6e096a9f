# usage: make run RUN_SCRIPT=route_eco.tcl in the slice's flow; 5_2_route_raw.odb to 5_2_route.odb
#
# The detailed route can end with a few markers that its last passes no longer move: slice-trial-7
# and slice-build-6 kept one M3 spacing marker between a signal net and a VSS via stack from the
# 13th pass on. The signal nets named in the router's last report lose their wires and are routed
# again along their global-route guides, with every other wire kept; nothing else changes. Without
# markers the database is passed on unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_raw.odb 5_1_grt.sdc
set block [ord::get_db_block]

proc marker_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers [regexp -all {violation type:} $text]
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  return [list $markers $nets]
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 210 "route_eco: no router report $report"
}
lassign [marker_nets $report] markers names
puts "router markers before the repair: $markers, on nets: $names"

if {$markers == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 211 "route_eco: net $name of the router's report is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 212 "route_eco: net $name has no global-route guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
if {$destroyed == 0} {
  utl::error FLW 213 "route_eco: no signal net to route again among the markers' nets ($names)"
}
puts "signal nets routed again: $destroyed"

set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
detailed_route -output_drc $eco_report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(SLICE_ECO_PASSES) -verbose 1
lassign [marker_nets $eco_report] markers names
puts "router markers after the repair: $markers"
if {![design_is_routed]} {
  utl::error FLW 214 "route_eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
