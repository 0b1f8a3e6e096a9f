# Macro-grid vias on the SRAMs' M4 supply bars, redrawn on the routed slice.
#
# The macro grid's M5 straps (0.216 um) land on the SRAMs' M4 bars (0.096 um tall) through a via
# that pdngen draws with two rows of cuts and an M4 pad filling the crossing: 0.216 x 0.096 um.
# The deck's M4.W.3 forbids an M4 vertical width of an even multiple of 24 nm, so each such pad is
# an illegal shape on its own; the kit's SRAMs have no layout here, and at the top, where the
# slice's GDS is read as layout, every pad is a marker. Each via is redrawn with the same two cut
# rows, moved to the bar's top and bottom edges, each in an M4 pad of its own 24 nm tall and 11 nm
# wider than the cut on both sides (the enclosure of the kit's VIA45): same cuts, same count, and
# every M4 shape lies inside the bar.
#
# IN_ODB: the routed slice; OUT_ODB and OUT_DEF: the result; REPORT: counts of what was redrawn.
# The stage stops if a special via with an M4 pad of an even multiple of 24 nm is left, or if a
# via it would redraw is not of the form above.

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]
set dbu [$tech getDbUnitsPerMicron]
set min_w [expr {round(0.024 * $dbu)}]
set encl [expr {round(0.011 * $dbu)}]

# M4 boxes of a via whose height is an even multiple of the layer's minimum width
proc bad_pads {via} {
  global m4 min_w
  set bad {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $m4} { continue }
    set h [expr {[$box yMax] - [$box yMin]}]
    if {$h % (2 * $min_w) == 0} { lappend bad $box }
  }
  return $bad
}

set replacement [dict create]
set redrawn [dict create]
foreach via [$block getVias] {
  if {[llength [bad_pads $via]] == 0} { continue }
  set pads {}
  set cuts {}
  set tops {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$layer eq $m4} { lappend pads $rect } elseif {$layer eq $v4} { lappend cuts $rect } elseif {$layer eq $m5} { lappend tops $rect }
  }
  if {[llength $pads] != 1 || [llength $cuts] != 2 || [llength $tops] != 1} {
    utl::error FLW 301 "via [$via getName]: [llength $pads] M4, [llength $cuts] V4 and [llength $tops] M5 boxes, expected 1, 2 and 1"
  }
  lassign [lindex $pads 0] px0 py0 px1 py1
  foreach cut $cuts {
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 != $px0 || $cx1 != $px1 || $cy1 - $cy0 != $min_w} {
      utl::error FLW 302 "via [$via getName]: cut $cut is not a full-width row of the pad [lindex $pads 0]"
    }
  }
  set name "[$via getName]_rows"
  set new [odb::dbVia_create $block $name]
  foreach {y0 y1} [list $py0 [expr {$py0 + $min_w}] [expr {$py1 - $min_w}] $py1] {
    odb::dbBox_create $new $m4 [expr {$px0 - $encl}] $y0 [expr {$px1 + $encl}] $y1
    odb::dbBox_create $new $v4 $px0 $y0 $px1 $y1
  }
  odb::dbBox_create $new $m5 $px0 $py0 $px1 $py1
  dict set replacement [$via getName] $new
  dict set redrawn [$via getName] 0
  puts "macro_vias: [$via getName] (M4 $px0 $py0 $px1 $py1) redrawn as $name"
}

# MACRO_VIAS_DRY=1 redraws nothing, which shows the check below failing on the flow's own vias
set dry [expr {[info exists ::env(MACRO_VIAS_DRY)] && $::env(MACRO_VIAS_DRY) eq "1"}]
foreach net [$block getNets] {
  if {$dry || ![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    set old {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || $via eq ""} { continue }
      if {[dict exists $replacement [$via getName]]} { lappend old $sbox }
    }
    foreach sbox $old {
      set via [$sbox getBlockVia]
      lassign [$sbox getViaXY] x y
      odb::dbSBox_create $swire [dict get $replacement [$via getName]] $x $y [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      dict incr redrawn [$via getName]
    }
  }
}

# what is left: every special via's M4 pads
set left 0
set total 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      incr total
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || $via eq ""} { continue }
      if {[llength [bad_pads $via]] > 0} { incr left }
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "macro-grid vias redrawn on [file tail $::env(IN_ODB)]"
dict for {name count} $redrawn {
  puts $report "  $name: $count placed, redrawn as ${name}_rows"
}
puts $report "special vias read: $total; with an M4 pad of an even multiple of [expr {$min_w * 1000 / $dbu}] nm left: $left"
close $report
puts "macro_vias: [join [dict values $redrawn] { + }] vias redrawn; $left of $total special vias left with such a pad"
if {$left > 0} {
  utl::error FLW 303 "$left special vias still have an M4 pad of an even multiple of the minimum width"
}
if {[dict size $redrawn] == 0} {
  utl::warn FLW 304 "no via to redraw"
}

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
