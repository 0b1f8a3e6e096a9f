# usage: make run RUN_SCRIPT=route_eco_select.tcl in the slice's flow, ahead of route_eco.tcl;
# reads 5_2_route_raw.odb and writes the list of detoured nets to 5_2_route_eco_nets.txt
#
# Two kinds of net are routed again on the routed database, with every other wire kept:
#
# 1. Detoured nets. The global route sends some nets of the crowded output stage far around it
#    after the stock step's last repair, and the detailed route follows its guides: in slice-build-7
#    the leaf clock net of clock_gate_clone_47 took 149.5 um for four registers 33.5 um apart
#    (184.7 ps of clock slew at TT), and net1417 306.7 um of guides for a half perimeter of
#    40.5 um (503 ps of slew at SS). A net is detoured when its routed length exceeds the
#    rectilinear spanning tree of its pins (an upper bound of its shortest tree) by more than
#    SLICE_ECO_DETOUR um and by more than SLICE_ECO_DETOUR_RATIO times. Each such net that drives
#    a register clock pin, or that has a pin over SLICE_ECO_SLEW_LIMIT ps on extracted wires, loses its wire
#    and its guides, and gets one guide on each routing layer over the box of its pins
#    (SLICE_ECO_BOX_MARGIN um larger on each side), so that the detailed route takes it the short
#    way through the tracks that are free.
# 2. Marker nets. The detailed route can end with a few markers that its last passes no longer move
#    (slice-trial-7 and slice-build-6 kept one M3 spacing marker between a signal net and a VSS via
#    stack from the 13th pass on). The signal nets named in the router's last report lose their
#    wires and are routed again along their global-route guides.
#
# This script finds the detoured nets; route_eco.tcl routes them and the marker nets again. The two
# run in separate sessions, because the detailed router does not take a database whose wires the
# extraction has read (it then finds pins of untouched nets unreached by their guides).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_raw.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set detour_um [expr {[info exists ::env(SLICE_ECO_DETOUR)] ? $::env(SLICE_ECO_DETOUR) : 20}]
set detour_ratio [expr {[info exists ::env(SLICE_ECO_DETOUR_RATIO)] ? $::env(SLICE_ECO_DETOUR_RATIO) : 1.5}]
set eco_log $::env(REPORTS_DIR)/5_route_eco_select.rpt
set log [open $eco_log w]
proc note {text} {
  puts $text
  puts $::log $text
  flush $::log
}

# pins over their slew limit on extracted wires, as {pin slew limit} from the violator report
# (the limit is lowered to SLICE_ECO_SLEW_LIMIT ps for this selection, since sign-off's extraction
# reads some slews higher than the flow's)
proc slew_violators {} {
  set_max_transition $::env(SLICE_ECO_SLEW_LIMIT) [current_design]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_eco_select.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set found {}
  set seen {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line - pin limit slew slack]} {
      if {$pin ni $seen} {
        lappend seen $pin
        lappend found [list $pin $slew $limit]
      }
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 215 "route_eco: unparsed slew line: $line"
    }
  }
  return $found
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

# length of the rectilinear minimum spanning tree over the points (Prim)
proc spanning_length {points} {
  set n [llength $points]
  if {$n < 2} {
    return 0
  }
  set in(0) 1
  for {set i 1} {$i < $n} {incr i} {
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points $i] x y
    set dist($i) [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  set total 0
  for {set k 1} {$k < $n} {incr k} {
    set best -1
    foreach i [array names dist] {
      if {$best < 0 || $dist($i) < $dist($best)} {
        set best $i
      }
    }
    set total [expr {$total + $dist($best)}]
    unset dist($best)
    lassign [lindex $points $best] bx by
    foreach i [array names dist] {
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $bx) + abs($y - $by)}]
      if {$d < $dist($i)} {
        set dist($i) $d
      }
    }
  }
  return $total
}

proc drives_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
    if {[$iterm isClocked]} {
      return 1
    }
  }
  return 0
}

# nets of the pins over the slew limit, by the odb names of instance and pin
set before [slew_violators]
note "slew violators before: [llength $before] pins"
set slew_nets {}
foreach entry $before {
  lassign $entry pin slew limit
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    utl::error FLW 216 "route_eco: slew pin $pin not found"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      utl::error FLW 219 "route_eco: slew pin $pin is neither a cell pin nor a port"
    }
    set net [$bterm getNet]
  }
  if {$net ne "NULL"} {
    dict lappend slew_nets [$net getName] $slew
  }
}
note "nets with a pin over the slew limit: [dict size $slew_nets]"

# detoured nets
set detoured {}
set clock_detoured 0
set slew_detoured 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [expr {double([wire_length $wire]) / $dbu}]
  set points [pin_points $net]
  if {[llength $points] < 2 || [llength $points] > 200} {
    continue
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$length <= $hpwl + $detour_um} {
    continue
  }
  set tree [expr {double([spanning_length $points]) / $dbu}]
  if {$length <= $tree + $detour_um || $length <= $detour_ratio * $tree} {
    continue
  }
  set name [$net getName]
  set clock [drives_clock_pin $net]
  set slew [dict exists $slew_nets $name]
  if {!$clock && !$slew} {
    continue
  }
  incr clock_detoured $clock
  incr slew_detoured $slew
  lappend detoured $net
  set worst [expr {$slew ? [tcl::mathfunc::max {*}[dict get $slew_nets $name]] : "-"}]
  note [format "detoured %-40s pins %3d  routed %7.1f um  tree %6.1f um  box %6.1f um  clock %d  worst slew %s" \
          $name [llength $points] $length $tree $hpwl $clock $worst]
}
note "detoured nets to route again: [llength $detoured] ($clock_detoured driving clock pins, $slew_detoured with slew violations)"

set stream [open $::env(RESULTS_DIR)/5_2_route_eco_nets.txt w]
foreach net $detoured {
  puts $stream [$net getName]
}
close $stream
close $log
