# usage: openroad -no_init -exit flow/check/floorplan_top.tcl
# env: TOP_CHECK_ODB (default: the placed top), TOP_CHECK_SYNTH_ODB, TOP_CHECK_SLICE_SYNTH_ODB, TOP_CHECK_CONFIG

set root [file normalize [file dirname [info script]]/../..]
set results $root/build/flow/tlr_top/results/asap7/tlr_top/base
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set odb_file [setting TOP_CHECK_ODB $results/3_place.odb]
set synth_file [setting TOP_CHECK_SYNTH_ODB $results/1_synth.odb]
set slice_synth_file [setting TOP_CHECK_SLICE_SYNTH_ODB $root/build/flow/tlr_slice/results/asap7/tlr_slice/base/1_synth.odb]
set config_file [setting TOP_CHECK_CONFIG $root/flow/tlr_top/config.mk]

# rules of the floorplan
set rule_utilization 52.0
set rule_utilization_tolerance 0.5
set rule_channel 12.0
set rule_band_min 16.0
set rule_band_use 70.0
set rule_halo 2.0
set rule_margin 5.0
set rule_top_layer M7
set rule_bottom_layer M2
set rule_pin_density 50.0

set failures 0
proc verdict {rule ok detail} {
  if {!$ok} { incr ::failures }
  puts [format "%-4s %-34s %s" [expr {$ok ? "ok" : "FAIL"}] $rule $detail]
}

# flow settings
set config {}
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set config $name $value
  }
}
close $handle
foreach name {TOP_CHANNEL TOP_WEST_MARGIN TOP_BAND_MIN TOP_UTILIZATION TOP_BAND_TRACK_USE TOP_LAYER_ADJUSTMENT
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $config $name]} {
    error "$config_file sets no $name"
  }
}
verdict "setting: utilization" [expr {[dict get $config TOP_UTILIZATION] == $rule_utilization}] \
  "TOP_UTILIZATION [dict get $config TOP_UTILIZATION]"
verdict "setting: channel" [expr {[dict get $config TOP_CHANNEL] <= $rule_channel}] "TOP_CHANNEL [dict get $config TOP_CHANNEL]"
verdict "setting: band" [expr {[dict get $config TOP_BAND_MIN] >= $rule_band_min}] "TOP_BAND_MIN [dict get $config TOP_BAND_MIN]"
verdict "setting: band track use" [expr {[dict get $config TOP_BAND_TRACK_USE] <= $rule_band_use}] \
  "TOP_BAND_TRACK_USE [dict get $config TOP_BAND_TRACK_USE]"
verdict "setting: halos" [expr {[dict get $config MACRO_ROWS_HALO_X] >= $rule_halo && [dict get $config MACRO_ROWS_HALO_Y] >= $rule_halo}] \
  "MACRO_ROWS_HALO [dict get $config MACRO_ROWS_HALO_X] [dict get $config MACRO_ROWS_HALO_Y]"
verdict "setting: routing layers" \
  [expr {[dict get $config MIN_ROUTING_LAYER] eq $rule_bottom_layer && [dict get $config MAX_ROUTING_LAYER] eq $rule_top_layer}] \
  "[dict get $config MIN_ROUTING_LAYER]-[dict get $config MAX_ROUTING_LAYER]"

# placed database
foreach file [list $odb_file $synth_file] {
  if {![file exists $file]} { error "missing $file" }
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# outline: the core is the L, the die a margin around it
# a polygon's bounding box, its notch corner (east end of the top edge, top end of the
# east edge) and its area
proc l_shape {polygon} {
  set points [$polygon getPoints]
  set xs {}
  set ys {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend xs [um [$point getX]]
    lappend ys [um [$point getY]]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set notch_x $x0
  set notch_y $y0
  set area 0.0
  set count [llength $xs]
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $xs $i]
    set y [lindex $ys $i]
    if {abs($y - $y1) < 0.001} { set notch_x [expr {max($notch_x, $x)}] }
    if {abs($x - $x1) < 0.001} { set notch_y [expr {max($notch_y, $y)}] }
    set next [expr {($i + 1) % $count}]
    set area [expr {$area + $x * [lindex $ys $next] - [lindex $xs $next] * $y}]
  }
  return [list $x0 $y0 $x1 $y1 $notch_x $notch_y [expr {abs($area) / 2.0}]]
}
lassign [l_shape [$block getCoreAreaPolygon]] core_x0 core_y0 core_x1 core_y1 notch_x notch_y core_area
lassign [l_shape [$block getDieAreaPolygon]] die_x0 die_y0 die_x1 die_y1 die_notch_x die_notch_y die_area
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set margin [expr {$core_x0 - $die_x0}]
set quarter [expr {abs($notch_x - $core_x0 - $width / 2.0) < 0.01 && abs($notch_y - $core_y0 - $height / 2.0) < 0.01}]
set full [expr {abs($core_area - 0.75 * $width * $height) < 0.001 * $core_area}]
set ring [expr {$margin > 0 && abs($die_notch_x - $notch_x - $margin) < 0.01 && abs($die_notch_y - $notch_y - $margin) < 0.01 \
  && abs($die_y1 - $core_y1 - $margin) < 0.01 && abs($die_x1 - $core_x1 - $margin) < 0.01}]
verdict "outline is the L" [expr {$quarter && $full && $ring}] \
  [format "core W %.3f H %.3f less the quarter from (%.3f, %.3f), %.1f um2, die %.2f um beyond" \
  $width $height $notch_x $notch_y $core_area $margin]
set l_area [expr {0.75 * $width * $height}]

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# utilization of the L by the content at synthesis
proc content_of {block} {
  set cells 0.0
  set macros 0.0
  set scan_master [[$block getDb] findMaster SDFHx1_ASAP7_75t_L]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} {
      set master $scan_master
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master getName] eq "tlr_slice"} continue
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [expr {$cells + $macros}]
}
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set top_content [content_of [[$synth_db getChip] getBlock]]
if {[file exists $slice_synth_file]} {
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $slice_synth_file
  set slice_content [content_of [[$slice_db getChip] getBlock]]
  set slice_note "slice synthesis"
} else {
  set slice_content [expr {25000 * 0.13 + 4 * 16.72 * 21.6 + 8.36 * 28.0}]
  set slice_note "slice estimate"
}
set utilization [expr {100.0 * ($top_content + 4 * $slice_content) / $l_area}]
verdict "L utilization" [expr {abs($utilization - $rule_utilization) <= $rule_utilization_tolerance}] \
  [format "%.2f%% of %.1f um2 (%s)" $utilization $l_area $slice_note]

# slices
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tlr_slice"} continue
  if {[regexp {slice([0-3])$} [$inst getName] -> index]} {
    set slice($index) $inst
  }
}
if {[array size slice] != 4} { error "expected u_slice0 to u_slice3" }
foreach k {0 1 2 3} { set slice_box($k) [box_of $slice($k)] }
lassign $slice_box(1) x0 y0 x1 y1
verdict "S1 at the southwest corner" [expr {abs($x0 - $core_x0 - $rule_margin) < 0.1 && abs($y0 - $core_y0) < 0.1 && [$slice(1) getOrient] eq "R0"}] \
  [format "(%.2f, %.2f) %s" $x0 $y0 [$slice(1) getOrient]]
foreach {west east} {1 2 2 3} {
  set gap [expr {[lindex $slice_box($east) 0] - [lindex $slice_box($west) 2]}]
  set level [expr {abs([lindex $slice_box($east) 1] - [lindex $slice_box($west) 1]) < 0.01}]
  verdict "channel S$west-S$east" [expr {$gap > 0 && $gap <= $rule_channel && $level && [$slice($east) getOrient] eq "R0"}] \
    [format "%.2f um, S$east %s" $gap [$slice($east) getOrient]]
}
lassign $slice_box(0) x0 y0 x1 y1
verdict "S0 at the west edge, north end" \
  [expr {abs($x0 - $core_x0 - $rule_margin) < 0.1 && abs($y1 - $core_y0 - $height) < 0.1 && [$slice(0) getOrient] eq "MX"}] \
  [format "(%.2f, %.2f) %s" $x0 $y0 [$slice(0) getOrient]]
set band [expr {$notch_y - [lindex $slice_box(2) 3]}]
set band_west [expr {[lindex $slice_box(0) 1] - [lindex $slice_box(1) 3]}]
verdict "band width" [expr {$band >= $rule_band_min && abs($band_west - 2 * $band) < 0.6}] \
  [format "%.2f um over S2 and S3, %.2f under S0" $band $band_west]

# cache macros
set data {}
set tag {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data $inst }
    fakeram7_256x32 { lappend tag $inst }
  }
}
set strip_x [lindex $slice_box(0) 2]
set in_strip 1
foreach inst [concat $data $tag] {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $strip_x || $x1 > $notch_x + 0.001 || $y0 < $notch_y} { set in_strip 0 }
}
verdict "cache macros in the strip" [expr {$in_strip && [llength $data] == 2 && [llength $tag] == 1}] \
  "[llength $data] data, [llength $tag] tag"
set data [lsort -real -index 0 [lmap inst $data { list [lindex [box_of $inst] 0] $inst }]]
set west_data [lindex $data 0 1]
set east_data [lindex $data 1 1]
verdict "data macros face their channel" [expr {[$west_data getOrient] eq "MY" && [$east_data getOrient] eq "R0"}] \
  "west [$west_data getOrient], east [$east_data getOrient]"
lassign [box_of [lindex $tag 0]] x0 y0 x1 y1
set corner_distance [expr {hypot($notch_x - $x1, $y0 - $notch_y)}]
verdict "tag macro near the inner corner" [expr {$corner_distance < 30.0 && [[lindex $tag 0] getOrient] eq "MY"}] \
  [format "%.1f um, %s" $corner_distance [[lindex $tag 0] getOrient]]

# keep-outs: no standard cell within the halo of a macro or slice, none in the notch
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [box_of $inst] }
}
set intruders 0
set in_notch 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x1 > $notch_x + 0.001 && $y1 > $notch_y + 0.001} { incr in_notch }
  foreach box $blocks {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 - $rule_halo + 0.001 && $x0 < $bx1 + $rule_halo - 0.001 && $y1 > $by0 - $rule_halo + 0.001 && $y0 < $by1 + $rule_halo - 0.001} {
      incr intruders
      break
    }
  }
}
verdict "halos" [expr {$intruders == 0}] "$intruders cells within $rule_halo um of a macro"
verdict "notch free of cells" [expr {$in_notch == 0}] "$in_notch cells"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $die_notch_x + 0.001 && [um [$box yMin]] <= $die_notch_y + 0.001 && [um [$box xMax]] >= $die_x1 - 0.001 && [um [$box yMax]] >= $die_y1 - 0.001} {
    dict set blocked [[$box getTechLayer] getName] 1
  }
}
set routing_layers [lmap layer [$tech getLayers] { if {[$layer getType] ne "ROUTING"} continue; $layer getName }]
set open_layers [lmap layer $routing_layers { if {[dict exists $blocked $layer]} continue; set layer }]
verdict "notch blocked on every layer" [expr {[llength $open_layers] == 0}] \
  [expr {[llength $open_layers] ? "open: $open_layers" : "[llength $routing_layers] layers"}]

# pins
proc pin_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return {} }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}
# group name, port patterns, edge test, allowed layers
set groups [list \
  axi {m_axi_*} {abs($x1 - $die_notch_x) < 0.001 && $y0 >= $die_notch_y} {M4 M6} \
  bin {bin_*} {abs($y1 - $die_notch_y) < 0.001 && $x0 >= $die_notch_x && $x0 < $die_notch_x + 20} {M5 M7} \
  clock {clk rst_n} {abs($y1 - $die_notch_y) < 0.001 && $x0 >= $die_notch_x && $x0 < $die_notch_x + 3} {M5 M7} \
  triangle0 {tri0_*} {abs($x0 - $die_x0) < 0.001 && $y0 >= [lindex $slice_box(0) 1]} {M4 M6} \
  triangle1 {tri1_*} {abs($x0 - $die_x0) < 0.001 && $y1 <= [lindex $slice_box(1) 3]} {M4 M6} \
  triangle2 {tri2_*} {abs($y0 - $die_y0) < 0.001 && $x0 >= [lindex $slice_box(1) 2] && $x1 <= [lindex $slice_box(2) 0]} {M3 M5 M7} \
  triangle3 {tri3_*} {abs($y0 - $die_y0) < 0.001 && $x0 >= [lindex $slice_box(2) 2] && $x1 <= [lindex $slice_box(3) 0]} {M3 M5 M7} \
  register {reg_*} {abs($y0 - $die_y0) < 0.001 && $x0 >= [lindex $slice_box(1) 0] && $x1 <= [lindex $slice_box(1) 2]} {M7} \
  test {test_mode scan_en scan_in* scan_out*} {abs($y0 - $die_y0) < 0.001 && $x0 >= [lindex $slice_box(1) 0] && $x1 <= [lindex $slice_box(1) 2]} {M7}]
set placed_ports {}
set by_layer_edge {}
foreach {group patterns test layers} $groups {
  set names [ports_matching $patterns]
  set wrong {}
  foreach name $names {
    set pin [pin_of $name]
    dict set placed_ports $name 1
    if {$pin eq ""} { lappend wrong "$name unplaced"; continue }
    lassign $pin layer x0 y0 x1 y1
    if {$layer ni $layers || ![expr $test]} { lappend wrong "$name $layer ([format %.2f $x0], [format %.2f $y0])" }
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    set edge [expr {$vertical ? "[format %.3f $y0]:$layer" : "[format %.3f $x0]:$layer"}]
    dict lappend by_layer_edge $edge [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  }
  verdict "pins: $group" [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
    "[llength $names] pins[expr {[llength $wrong] ? ", off side: [lrange $wrong 0 3]" : ""}]"
}
set stray [lmap bterm [$block getBTerms] {
  if {[dict exists $placed_ports [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
verdict "pins: every port in a group" [expr {[llength $stray] == 0}] "[llength $stray] others [lrange $stray 0 4]"

# pin density: pins on one layer of one edge line take at most half the tracks of
# their span, and no two stand on neighbouring tracks
set worst 0.0
set worst_edge ""
set crowded 0
dict for {edge positions} $by_layer_edge {
  lassign [split $edge :] line layer
  set pitch [um [[$tech findLayer $layer] getPitch]]
  set positions [lsort -real $positions]
  set span [expr {[lindex $positions end] - [lindex $positions 0] + $pitch}]
  set density [expr {100.0 * [llength $positions] * $pitch / $span}]
  if {$density > $worst} { set worst $density; set worst_edge "$layer at $line" }
  foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
    if {$b - $a < 1.5 * $pitch} { incr crowded }
  }
}
verdict "pin density" [expr {$worst <= $rule_pin_density && $crowded == 0}] \
  [format "worst %.1f%% of tracks (%s), %d pins on neighbouring tracks" $worst $worst_edge $crowded]

# band track use: nets that cross a cut of the band east of the notch corner,
# against the band's M2, M4 and M6 tracks after the router's adjustments
set band_y0 [lindex $slice_box(2) 3]
set band_y1 $notch_y
set adjustment [dict create {*}[dict get $config TOP_LAYER_ADJUSTMENT]]
set capacity 0.0
set track_detail {}
foreach layer_name {M2 M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set count 0
  foreach y [$grid getGridY] {
    if {[um $y] > $band_y0 && [um $y] < $band_y1} { incr count }
  }
  set usable [expr {$count * (1.0 - [dict get $adjustment $layer_name])}]
  set capacity [expr {$capacity + $usable}]
  lappend track_detail "$layer_name $count"
}
proc net_span {net} {
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    }
  }
  if {[llength $xs] < 2} { return {} }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set span [net_span $net]
  if {$span ne ""} { lappend spans $span }
}
set worst_use 0.0
set worst_cut 0.0
set worst_count 0
# cuts every 5 um from the inner corner to the east end of S3, none inside a channel,
# where every crossing wire must pass through the band
set cuts {}
for {set cut [expr {$notch_x + 0.5}]} {$cut < [lindex $slice_box(3) 2]} {set cut [expr {$cut + 5.0}]} {
  set over_slice 0
  foreach k {2 3} {
    if {$cut > [lindex $slice_box($k) 0] && $cut < [lindex $slice_box($k) 2]} { set over_slice 1 }
  }
  if {$over_slice || $cut < [lindex $slice_box(2) 0]} { lappend cuts $cut }
}
foreach cut $cuts {
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} { incr count }
  }
  set use [expr {100.0 * $count / $capacity}]
  if {$use > $worst_use} { set worst_use $use; set worst_cut $cut; set worst_count $count }
}
verdict "band track use" [expr {$worst_use <= $rule_band_use}] \
  [format "%d nets at x %.1f on %.0f tracks (%s), %.1f%%" $worst_count $worst_cut $capacity [join $track_detail ", "] $worst_use]

# routing layers: signal pins up to M7, M8 and M9 for supply only
set top_routing [[$tech findLayer $rule_top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} { incr high_pins }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} { incr high_wires }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict set supply_layers [[$wire getTechLayer] getName] 1
    }
  }
}
verdict "routing layers" [expr {$high_pins == 0 && $high_wires == 0 && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "$high_pins signal pins and $high_wires signal shapes above $rule_top_layer, supply on [lsort [dict keys $supply_layers]]"

puts ""
if {$failures > 0} {
  puts "floorplan_top: $failures rule(s) failed on [file tail $odb_file]"
  exit 1
}
puts "floorplan_top: all rules hold on [file tail $odb_file]"
