# usage: make run RUN_SCRIPT=route_eco.tcl in the slice's flow, after route_eco_select.tcl;
# 5_2_route_raw.odb to 5_2_route.odb
#
# Routes two kinds of net again on the routed database, with every other wire kept:
#
# 1. The detoured nets that route_eco_select.tcl listed (5_2_route_eco_nets.txt): each loses its
#    wire and its guides above M1 and gets one wire guide on each routing layer, and a via guide
#    between each two, over the box of its pins (SLICE_ECO_BOX_MARGIN um larger on each side,
#    on the global route's cell grid), so that the detailed route takes it the short way through
#    the tracks that are free. Every other signal net then loses its wire too and is routed again
#    along its global-route guides (see below).
# 2. Marker nets. The detailed route can end with a few markers that its last passes no longer move
#    (slice-trial-7 and slice-build-6 kept one M3 spacing marker between a signal net and a VSS via
#    stack from the 13th pass on). The signal nets named in the router's last report lose their
#    wires and are routed again along their global-route guides.
# 3. Nets of pins that an earlier try found without an access point (5_2_route_eco_access.txt, from
#    the router's DRT-1231 lines; the final stage tries up to three times): they too lose their
#    wires and are routed again along their guides.
#
# Without a net of any kind the database is passed on unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_raw.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set box_margin [expr {[info exists ::env(SLICE_ECO_BOX_MARGIN)] ? $::env(SLICE_ECO_BOX_MARGIN) : 1.0}]
set log [open $::env(REPORTS_DIR)/5_route_eco.rpt w]
proc note {text} {
  puts $text
  puts $::log $text
  flush $::log
}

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

# routed length of a net's wire in database units: the sum of its segments between consecutive
# points of one path (dbWire's own getLength is not readable from Tcl)
set ::decoder [odb::new_dbWireDecoder]
proc wire_length {wire} {
  $::decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set op [$::decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$::decoder getPoint] x y
      if {$last ne {}} {
        lassign $last lx ly
        set total [expr {$total + abs($x - $lx) + abs($y - $ly)}]
      }
      set last [list $x $y]
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                          $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return $total
}

proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

set list_file $::env(RESULTS_DIR)/5_2_route_eco_nets.txt
if {![file exists $list_file]} {
  utl::error FLW 217 "route_eco: no list of detoured nets $list_file (route_eco_select.tcl)"
}
set stream [open $list_file]
set detoured {}
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 218 "route_eco: detoured net $name is not a routed net of the database"
  }
  lappend detoured $net
  set before([$net getName]) [expr {double([wire_length [$net getWire]]) / $dbu}]
}
close $stream
note "detoured nets to route again: [llength $detoured]"

# pins that an earlier try of this script found without an access point (DRT-1231): the router can
# stop so on pins of nets that were not touched, and routes once their nets lose their wires too
set access_nets {}
set access_file $::env(RESULTS_DIR)/5_2_route_eco_access.txt
if {[file exists $access_file]} {
  set stream [open $access_file]
  foreach pin [split [string trim [read $stream]] "\n"] {
    if {$pin eq ""} {
      continue
    }
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]]
    }
    set name $pin
    if {$inst eq "NULL"} {
      utl::error FLW 220 "route_eco: no instance for pin $pin without an access point"
    }
    set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getName] ni $access_nets} {
      lappend access_nets [$net getName]
    }
  }
  close $stream
  note "nets of pins without an access point in an earlier try: $access_nets"
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 210 "route_eco: no router report $report"
}
lassign [marker_nets $report] markers names
note "router markers before the repair: $markers, on nets: $names"
foreach name $access_nets {
  if {$name ni $names} {
    lappend names $name
  }
}

if {$markers == 0 && [llength $names] == 0 && [llength $detoured] == 0} {
  close $log
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# box guides for the detoured nets, on the global route's cell grid: each net keeps its pin guides
# on M1, and gets a wire guide on each routing layer and a via guide between each two over the box
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set level_layer([$layer getRoutingLevel]) $layer
  }
}
set grid [$block getGCellGrid]
set grid_x [lsort -integer [$grid getGridX]]
set grid_y [lsort -integer [$grid getGridY]]
set die [$block getDieArea]
proc snap_low {lines value} {
  set result [lindex $lines 0]
  foreach line $lines {
    if {$line <= $value} {
      set result $line
    }
  }
  return $result
}
proc snap_high {lines value end} {
  foreach line $lines {
    if {$line > $value} {
      return $line
    }
  }
  return $end
}
set margin [expr {round($box_margin * $dbu)}]
set destroyed 0
foreach net $detoured {
  set xs {}
  set ys {}
  foreach point [pin_points $net] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x0 [snap_low $grid_x [expr {[tcl::mathfunc::min {*}$xs] - $margin}]]
  set y0 [snap_low $grid_y [expr {[tcl::mathfunc::min {*}$ys] - $margin}]]
  set x1 [snap_high $grid_x [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [$die xMax]]
  set y1 [snap_high $grid_y [expr {[tcl::mathfunc::max {*}$ys] + $margin}] [$die yMax]]
  set pin_guides {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] < $min_level} {
      set box [$guide getBox]
      lappend pin_guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                              [$guide isConnectedToTerm]]
    }
  }
  $net clearGuides
  foreach entry $pin_guides {
    lassign $entry layer via_layer gx0 gy0 gx1 gy1 term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0]
    $guide setIsConnectedToTerm $term
  }
  for {set level $min_level} {$level <= $max_level} {incr level} {
    odb::dbGuide_create $net $level_layer($level) $level_layer($level) [odb::new_Rect $x0 $y0 $x1 $y1] 0
    if {$level < $max_level} {
      odb::dbGuide_create $net $level_layer($level) $level_layer([expr {$level + 1}]) [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}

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
note "signal nets routed again: $destroyed"

# With detoured nets, every other signal net loses its wire too and is routed again along its
# global-route guides: on slice-build-7's database an incremental route of the 34 detoured nets
# stopped twice on pins of untouched nets without an access point (DRT-1231), since the repair
# passes tear up neighbours whose pin access the incremental route never computed.
if {[llength $detoured] > 0} {
  set all 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr all
  }
  note "every other signal net routed again along its guides: $all"
}

set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
detailed_route -output_drc $eco_report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(SLICE_ECO_PASSES) -verbose 1
lassign [marker_nets $eco_report] markers names
note "router markers after the repair: $markers"
if {![design_is_routed]} {
  utl::error FLW 214 "route_eco: the design has unrouted nets"
}
foreach net $detoured {
  set name [$net getName]
  note [format "rerouted %-40s %7.1f um before, %7.1f um after" $name $before($name) \
          [expr {double([wire_length [$net getWire]]) / $dbu}]]
}
close $log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
