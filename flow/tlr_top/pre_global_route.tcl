# The clock nets' layers (M4 and up, fastroute.tcl) are set in the floorplan stage's session and are
# not kept in the database, so the global route of top-trial-6 routed clock nets on M2 and M3 as
# well (about 10,000 of their 16,500 guides). They are set again in each session that routes.
set_routing_layers -clock M4-M8

# The stock step routes again after each repair without -allow_congestion, so a single
# overflowing edge stops the flow before anything is written. The incremental calls get the
# flag here, and route_report.tcl counts what overflows in the last congestion report.
if {[info commands ::stock_global_route] eq ""} {
  rename ::global_route ::stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::stock_global_route {*}$args
  }
}

# Repairs place repeaters wherever a long net passes, and beside a slice that means the rows of
# the west margin or a channel, so a few nets end up joining two of them below the band, which no
# layer can cross over a slice. Their cells there move up into the band and are legalized, first
# the buffers, then any cell left on such a net that no port or slice pin holds.
set ::block [ord::get_db_block]
set ::edges {}
foreach name {u_slice1 u_slice2 u_slice3} {
  set box [[$::block findInst $name] getBBox]
  lappend ::edges [$box xMin] [$box xMax]
  set ::slice_top [$box yMax]
}
set ::band_y [expr {$::slice_top + round(2.0 * [$::block getDbUnitsPerMicron])}]

# column beside the slices below the band (0 west margin, 1 and 2 channels, 3 east), or -1
proc low_column {inst} {
  lassign [$inst getLocation] x y
  if {$y >= $::slice_top} { return -1 }
  set column 0
  foreach {west east} $::edges {
    if {$x >= $west && $x < $east} { return -1 }
    if {$x >= $east} { incr column }
  }
  return $column
}
proc held {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { return 1 }
    }
  }
  return 0
}
proc crossing_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set columns {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set column [low_column $inst]
      if {$column >= 0} { dict set columns $column 1 }
    }
    if {[dict size $columns] > 1} { lappend found $net }
  }
  return $found
}
foreach pattern {BUF* *} {
  set moved 0
  foreach net [crossing_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [low_column $inst] < 0 || [held $inst]} continue
      if {![string match $pattern [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      $inst setLocation $x $::band_y
      incr moved
    }
  }
  detailed_placement
  puts "cells moved into the band ($pattern): $moved, nets still joining two columns below it: [llength [crossing_nets]]"
}
