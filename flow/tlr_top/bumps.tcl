# usage: openroad -exit bumps.tcl with ODB and OUT in the environment; writes power.sources for
# signoff to OUT
# Bumps of each rail stand on a 40 um grid over the L, the VSS grid offset by half a pitch in x
# and y, and the grids are placed so that a VDD and a VSS bump stand over the cache data macros.
# Each bump is given as points on its rail's M9 straps under a 16 um pad.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 40.0
set pad 16.0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# the VDD grid is anchored a quarter pitch below and west of the data macros' centre, so the VSS
# bump half a pitch away stands over them too
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend xs [um [$box xMin]] [um [$box xMax]]
  lappend ys [um [$box yMin]] [um [$box yMax]]
}
set anchor_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 - $pitch / 4.0}]
set anchor_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 - $pitch / 4.0}]

# the core L: its bounding box less the northeast quarter
set box [$block getCoreArea]
set x0 [um [$box xMin]]
set y0 [um [$box yMin]]
set x1 [um [$box xMax]]
set y1 [um [$box yMax]]
proc inside {x y} {
  set notch_x [expr {($::x0 + $::x1) / 2.0}]
  set notch_y [expr {($::y0 + $::y1) / 2.0}]
  return [expr {$x >= $::x0 && $x <= $::x1 && $y >= $::y0 && $y <= $::y1 && !($x > $notch_x && $y > $notch_y)}]
}

# M9 straps of each rail
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps($rail) [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
    }
  }
}

set lines {}
foreach rail {VDD VSS} offset {0.0 0.5} {
  set points {}
  set bumps 0
  set start_x [expr {$anchor_x + $offset * $pitch - ceil(($anchor_x - $x0) / $pitch) * $pitch}]
  set start_y [expr {$anchor_y + $offset * $pitch - ceil(($anchor_y - $y0) / $pitch) * $pitch}]
  for {set x $start_x} {$x < $x1} {set x [expr {$x + $pitch}]} {
    for {set y $start_y} {$y < $y1} {set y [expr {$y + $pitch}]} {
      if {$x - $pad / 2 < $x0 || $y - $pad / 2 < $y0 || ![inside $x $y]} continue
      set found 0
      foreach strap $straps($rail) {
        lassign $strap sx0 sy0 sx1 sy1
        set center [expr {($sx0 + $sx1) / 2.0}]
        if {abs($center - $x) > $pad / 2} continue
        foreach dy {-6.0 0.0 6.0} {
          set py [expr {$y + $dy}]
          if {$py < $sy0 || $py > $sy1 || ![inside $center $py]} continue
          lappend points [format {["M9", %.3f, %.3f]} $center $py]
          set found 1
        }
      }
      incr bumps $found
    }
  }
  lappend lines "# $rail: $bumps bumps, [llength $points] points" "sources.$rail = \[" "  [join $points ",\n  "]," "\]"
}
set handle [open $::env(OUT) w]
puts $handle [join $lines "\n"]
close $handle
