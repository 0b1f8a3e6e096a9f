# usage: make run RUN_SCRIPT=route_fix.tcl in the top's flow; 5_2_route_raw.odb to 5_2_route.odb
#
# The route stops after TOP_ROUTE_PASSES passes. Nets that it left with markers lose their wires
# and are routed again from their guides, with every other wire kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_raw.odb 5_1_grt.sdc
set block [ord::get_db_block]

set dbu [$block getDbUnitsPerMicron]

# Nets named in the route's markers. Where a marker is against a supply strap or a slice, the same
# route had met it again in every pass, so its layer is blocked 0.25 um round the marker for this
# route only, and the net takes another track.
set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers 0
set names {}
set temporary {}
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
    set fixed 0
  }
  if {[regexp {inst:u_slice} $line]} {
    set fixed 1
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set name [string map {\\ {}} $name]
    if {[[$block findNet $name] getSigType] in {POWER GROUND}} {
      set fixed 1
    } elseif {$name ni $names} {
      lappend names $name
    }
  }
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer_name] && $fixed} {
    set margin 0.25
    lappend temporary [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
      [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
    puts "blocked for this route: $layer_name $x1 $y1 $x2 $y2 and $margin um round"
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
foreach obstruction $temporary {
  odb::dbObstruction_destroy $obstruction
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
