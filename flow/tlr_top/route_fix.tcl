# usage: make run RUN_SCRIPT=route_fix.tcl in the top's flow; 5_2_route_raw.odb to 5_2_route.odb
#
# The route stops after TOP_ROUTE_PASSES passes. Nets that it left with markers lose their wires
# and are routed again from their guides, with every other wire kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_raw.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Nets named in the route's markers. Blocking each marker's layer 0.25 um round it for this route
# only moved the markers (three, one of them a short to VDD, against two without blocks), so the
# nets are routed again as they are.
set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers 0
set names {}
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set name [string map {\\ {}} $name]
    if {$name ni $names && [[$block findNet $name] getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
}
close $stream
puts "route markers: $markers on [llength $names] signal nets: $names"
if {$markers > 0 && [llength $names] == 0} {
  error "route_fix: markers without a signal net in 5_route_drc.rpt"
}

if {[llength $names] > 0} {
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  source $::env(TLR_ROOT)/flow/tlr_top/pre_detail_route.tcl
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -droute_end_iter $::env(TOP_FIX_PASSES) -verbose 1
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
