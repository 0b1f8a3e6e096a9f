set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc content_of {design} {
  set cells 0.0
  set macros 0.0
  set scan_master [[$design getDb] findMaster SDFHx1_ASAP7_75t_L]
  foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} {
      set master $scan_master
    }
    if {[$master getName] eq "tlr_slice"} continue
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  return [list $cells $macros]
}

# top content at synthesis, plain flops counted at the size of their scan twin
lassign [content_of $::block] top_cells top_macros
set slices [lsort [lmap inst [$::block getInsts] {
  if {[[$inst getMaster] getName] ne "tlr_slice"} continue
  $inst getName
}]]
if {[llength $slices] != 4} {
  error "expected four tlr_slice instances, found [llength $slices]"
}
set slice_master [[ord::get_db] findMaster tlr_slice]
set slice_width [expr {double([$slice_master getWidth]) / $::dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $::dbu}]

# slice content from its own synthesis, else the plan's estimate
set slice_source "estimate of 25,000 cells at 0.13 um2 and five macros"
if {[info exists ::env(SLICE_SYNTH_ODB)] && [file exists $::env(SLICE_SYNTH_ODB)]} {
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $::env(SLICE_SYNTH_ODB)
  lassign [content_of [[$slice_db getChip] getBlock]] slice_cells slice_macros
  set slice_source $::env(SLICE_SYNTH_ODB)
} else {
  set slice_cells [expr {25000 * 0.13}]
  set slice_macros [expr {4 * 16.72 * 21.6 + 8.36 * 28.0}]
}
set slice_content [expr {$slice_cells + $slice_macros}]
set content [expr {$top_cells + $top_macros + 4 * $slice_content}]
set utilization [expr {$::env(TOP_UTILIZATION) / 100.0}]
set l_area [expr {$content / $utilization}]

# nets that must pass the band at the inner corner: every net on the north edge of S3
# and of S2's east half, and those of the bin-work, clock and reset pins, which stand on
# the notch's south edge just east of the corner
set crossing {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "tlr_slice"} continue
  if {![string match *slice3 $name] && ![string match *slice2 $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [[$iterm getMTerm] getBBox]
    if {[$box yMax] < [$slice_master getHeight] - $::dbu} continue
    if {[string match *slice2 $name] && [$box xMin] < [$slice_master getWidth] / 2} continue
    dict set crossing [$net getName] 1
  }
}
foreach bterm [$::block getBTerms] {
  if {[string match bin_* [$bterm getName]] || [$bterm getName] in {clk rst_n}} {
    dict set crossing [[$bterm getNet] getName] 1
  }
}
set crossing_nets [expr {max([dict size $crossing], $::env(TOP_BAND_NETS))}]

# band width from the platform's M2, M4 and M6 tracks after the router's adjustments
set pitches {}
set handle [open $::env(MAKE_TRACKS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {make_tracks\s+(M\d)\s.*-y_pitch\s+([\d.]+)} $line -> layer pitch]} {
    dict lappend pitches $layer $pitch
  }
}
close $handle
set tracks_per_um 0.0
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  if {$layer ni {M2 M4 M6}} continue
  foreach pitch [dict get $pitches $layer] {
    set tracks_per_um [expr {$tracks_per_um + (1.0 - $adjustment) / $pitch}]
  }
}
set track_use [expr {$::env(TOP_BAND_TRACK_USE) / 100.0}]
set band_from_tracks [expr {$crossing_nets / ($track_use * $tracks_per_um)}]
set band [expr {max($::env(TOP_BAND_MIN), $band_from_tracks)}]

# width from the area with that band
# At 52% the L with the band from tracks is narrower than three slices and two full channels, so
# the channels give up the difference; the band is never narrowed to keep them whole.
set site 0.054
set row 0.27
set half_height [expr {ceil(($slice_height + $band) / $row) * $row}]
set half_width [expr {round($l_area / (3.0 * $half_height) / $site) * $site}]
set slices_width [expr {$::env(TOP_WEST_MARGIN) + 3 * $slice_width}]
set channel [expr {min($::env(TOP_CHANNEL), floor((2 * $half_width - $slices_width) / 2.0 / $site) * $site)}]
if {$channel < $::env(TOP_CHANNEL_MIN)} {
  utl::error FLW 106 [format "a band of %.2f um leaves channels of %.2f um, under %s um" $band $channel $::env(TOP_CHANNEL_MIN)]
}
set ::env(TOP_CHANNEL) [format %.3f $channel]
set width [expr {2 * $half_width}]
set height [expr {2 * $half_height}]
set l_area [expr {0.75 * $width * $height}]
set band [expr {$half_height - $slice_height}]
set strip [expr {$half_width - $::env(TOP_WEST_MARGIN) - $slice_width}]

# core polygon, and the die a margin around it for the pins
proc l_polygon {x0 y0 width height margin} {
  set x1 [expr {$x0 + $width + 2 * $margin}]
  set y1 [expr {$y0 + $height + 2 * $margin}]
  set xm [expr {$x0 + $width / 2.0 + 2 * $margin}]
  set ym [expr {$y0 + $height / 2.0 + 2 * $margin}]
  return [lmap value [list $x0 $y0 $x1 $y0 $x1 $ym $xm $ym $xm $y1 $x0 $y1] { format %.3f $value }]
}
set margin $::env(TOP_CORE_MARGIN)
set ::env(DIE_AREA) [l_polygon 0 0 $width $height $margin]
set ::env(CORE_AREA) [l_polygon $margin $margin $width $height 0]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach {label value} [list \
  "top cells at synthesis (um2)" [format %.1f $top_cells] \
  "top macros (um2)" [format %.1f $top_macros] \
  "slice content (um2)" [format %.1f $slice_content] \
  "slice content from" $slice_source \
  "slice abstract (um)" [format "%.3f x %.3f" $slice_width $slice_height] \
  "content (um2)" [format %.1f $content] \
  "bounding box W x H (um)" [format "%.3f x %.3f" $width $height] \
  "L area (um2)" [format %.1f $l_area] \
  "L utilization (%)" [format %.2f [expr {100.0 * $content / $l_area}]] \
  "nets passing the corner" "[dict size $crossing] from the netlist, $crossing_nets used" \
  "band tracks per um" [format %.2f $tracks_per_um] \
  "band from tracks (um)" [format %.2f $band_from_tracks] \
  "band (um)" [format %.2f $band] \
  "channels (um)" $::env(TOP_CHANNEL) \
  "strip east of S0 (um)" [format %.2f $strip]] {
  puts $report [format "%-28s %s" $label $value]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/2_outline.txt]
