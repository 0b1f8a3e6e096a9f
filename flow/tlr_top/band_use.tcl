# band track use from a guide file: set band_guides and band_report, then source this file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# band between the slices' north edges and the notch, east of the inner corner
set core [$block getCoreArea]
set notch_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
set notch_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
foreach inst [$block getInsts] {
  if {[regexp {slice([0-3])$} [$inst getName] -> index] && [[$inst getMaster] getName] eq "tlr_slice"} {
    set box [$inst getBBox]
    set slice($index) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set band_y0 [lindex $slice(2) 3]
set band_y1 $notch_y
set cuts {}
for {set cut [expr {$notch_x + 0.5}]} {$cut < [lindex $slice(3) 2]} {set cut [expr {$cut + 5.0}]} {
  if {($cut > [lindex $slice(2) 2] && $cut < [lindex $slice(3) 0])} continue
  lappend cuts $cut
}

# wires of the guides that cross each cut of the band on M2, M4 and M6
# guides: net name, then boxes with their layer
set crossing {}
set handle [open $band_guides]
set net ""
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "(" || $line eq ")" || $line eq ""} continue
  if {[llength $line] == 1} {
    set net $line
    continue
  }
  lassign $line x0 y0 x1 y1 layer
  if {$layer ni {M2 M4 M6}} continue
  set x0 [um $x0]
  set x1 [um $x1]
  set y0 [um $y0]
  set y1 [um $y1]
  if {$y1 <= $band_y0 || $y0 >= $band_y1} continue
  foreach cut $cuts {
    if {$x0 < $cut && $x1 > $cut} {
      dict set crossing $cut $layer $net 1
    }
  }
}
close $handle

set adjustment [dict create {*}$::env(TOP_LAYER_ADJUSTMENT)]
set report [open $band_report w]
puts $report "band y [format %.2f $band_y0] to [format %.2f $band_y1] um, cuts from x [format %.1f [lindex $cuts 0]] to [format %.1f [lindex $cuts end]]"
set worst 0.0
foreach cut $cuts {
  set used 0
  set usable 0.0
  set detail {}
  foreach layer_name {M2 M4 M6} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set tracks 0
    foreach y [$grid getGridY] {
      if {[um $y] > $band_y0 && [um $y] < $band_y1} { incr tracks }
    }
    set nets [expr {[dict exists $crossing $cut $layer_name] ? [dict size [dict get $crossing $cut $layer_name]] : 0}]
    set capacity [expr {$tracks * (1.0 - [dict get $adjustment $layer_name])}]
    incr used $nets
    set usable [expr {$usable + $capacity}]
    lappend detail [format "%s %d/%.0f" $layer_name $nets $capacity]
  }
  set use [expr {100.0 * $used / $usable}]
  set worst [expr {max($worst, $use)}]
  puts $report [format "x %6.1f  %4d wires on %4.0f tracks  %5.1f%%  (%s)" $cut $used $usable $use [join $detail ", "]]
}
puts $report [format "worst band track use %.1f%%" $worst]
close $report
puts [exec cat $band_report]
