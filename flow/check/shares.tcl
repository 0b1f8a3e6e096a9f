set hold_limit 10.0
set slvt_limit 35.0
set hold_pattern $::env(HOLD_PATTERN)
set slice_count 4

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach variable {TOP_ODB SLICE_ODB} {
  if {![file readable $::env($variable)]} {
    fail "missing database '$::env($variable)'"
  }
}

proc polygon_area {polygon dbu} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice 0.0
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  return [expr {abs($twice) / 2.0 / $dbu / $dbu}]
}

# Taps, fillers, decaps and antenna diodes are physical only and count in no share.
proc level_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 hold 0 hold_area 0.0 slvt 0 macro_area 0.0 block_area 0.0 \
    physical 0 core_area [polygon_area [$block getCoreAreaPolygon] $dbu]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      if {[$master getName] eq "tlr_slice"} {
        dict set figures block_area [expr {[dict get $figures block_area] + $area}]
      } else {
        dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
      }
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict incr figures physical
      continue
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[string match *_SL [$master getName]]} {
      dict incr figures slvt
    }
    if {[string match $::hold_pattern [$inst getName]]} {
      dict incr figures hold
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  return $figures
}

# databases
read_db $::env(TOP_ODB)
set top_block [ord::get_db_block]
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLICE_ODB)
set slice_block [[$slice_db getChip] getBlock]
if {[$top_block getName] ne "tlr_top" || [$slice_block getName] ne "tlr_slice"} {
  fail "expected tlr_top and tlr_slice, read [$top_block getName] and [$slice_block getName]"
}
set top [level_figures $top_block]
set slice [level_figures $slice_block]
if {[dict get $top block_area] == 0.0} {
  fail "the top database holds no tlr_slice instance"
}

# block totals with four copies of the slice
set block [dict create]
foreach key {cells cell_area hold hold_area slvt macro_area} {
  dict set block $key [expr {[dict get $top $key] + $slice_count * [dict get $slice $key]}]
}
set l_area [dict get $top core_area]
set slice_content [expr {[dict get $slice cell_area] + [dict get $slice macro_area]}]
set top_free [expr {$l_area - [dict get $top block_area]}]

proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

set rows {}
foreach {name figures} [list tlr_slice $slice tlr_top $top block $block] {
  lappend rows [list $name [dict get $figures cells] [dict get $figures cell_area] \
    [dict get $figures hold] [dict get $figures hold_area] \
    [percent [dict get $figures hold_area] [dict get $figures cell_area]] \
    [dict get $figures slvt] [percent [dict get $figures slvt] [dict get $figures cells]]]
}

set utilization_slice [percent $slice_content [dict get $slice core_area]]
set utilization_top [percent [expr {[dict get $top cell_area] + [dict get $top macro_area]}] $top_free]
set utilization_l [percent [expr {[dict get $top cell_area] + [dict get $top macro_area] + $slice_count * $slice_content}] $l_area]

set lines {}
lappend lines "databases: $::env(TOP_ODB), $::env(SLICE_ODB)"
lappend lines "hold buffers: instances named $hold_pattern; physical-only cells (tap, filler, decap, antenna) excluded"
lappend lines ""
lappend lines [format "%-10s %8s %11s %7s %10s %7s %8s %7s" level cells "cell um2" hold "hold um2" "hold %" slvt "slvt %"]
foreach row $rows {
  lappend lines [format "%-10s %8d %11.1f %7d %10.1f %7.2f %8d %7.2f" {*}$row]
}
lappend lines ""
lappend lines [format "tlr_slice utilization: %.1f um2 (cells %.1f, macros %.1f) over its core of %.1f um2 = %.2f%%" \
  $slice_content [dict get $slice cell_area] [dict get $slice macro_area] [dict get $slice core_area] $utilization_slice]
lappend lines [format "tlr_top utilization: cells %.1f and cache macros %.1f um2 over the L less the slices (%.1f um2) = %.2f%%" \
  [dict get $top cell_area] [dict get $top macro_area] $top_free $utilization_top]
lappend lines [format "L utilization: top %.1f + cache macros %.1f + 4 x slice content %.1f over the L core of %.1f um2 = %.2f%%" \
  [dict get $top cell_area] [dict get $top macro_area] $slice_content $l_area $utilization_l]

set failures {}
foreach row $rows {
  lassign $row name cells cell_area hold hold_area hold_share slvt slvt_share
  if {$hold_share >= $hold_limit} {
    lappend failures [format "%s hold buffers %.2f%% of cell area, limit under %.0f%%" $name $hold_share $hold_limit]
  }
  if {$slvt_share > $slvt_limit} {
    lappend failures [format "%s SLVT %.2f%% of cells, limit %.0f%%" $name $slvt_share $slvt_limit]
  }
}
set report [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
foreach failure $failures {
  puts "FAIL: $failure"
  puts $report "FAIL: $failure"
}
close $report
if {[llength $failures]} {
  exit 1
}
puts PASS
