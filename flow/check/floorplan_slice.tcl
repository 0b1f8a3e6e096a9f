# CHECK_ODB names the placed database; the flow's settings come from the environment.
# the plan's slices run up to about 62% at floorplan; the repair buffers of global placement add a few
# tenths, and the fanout limit of 24 another 0.3 (62.9% before it, 63.2% with it)
set utilization_max 0.64
set utilization_min 0.55
set halo_um 2.0
set pin_face_um 4.0
set top_layer M6

read_db $::env(CHECK_ODB)

set ::failures 0
proc rule_fail {message} {
  incr ::failures
  puts "RULE FAILED: $message"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {int($halo_um * $dbu)}]

proc boxes_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# flow settings
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  rule_fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
foreach variable {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {$::env($variable) < $halo_um} {
    rule_fail "$variable is $::env($variable) um, below the $halo_um um halo"
  }
}

# utilization
set content 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE"} {
    continue
  }
  set content [expr {$content + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$content / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%% of the core (cells and macros)" [expr {100 * $utilization}]]
if {$utilization > $utilization_max || $utilization < $utilization_min} {
  rule_fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
}

# keep-outs
# No row may reach into a macro's halo, so no cell can be legalised there.
foreach inst $macros {
  set box [box_of [$inst getBBox]]
  set keep_out [list [expr {[lindex $box 0] - $halo + 1}] [expr {[lindex $box 1] - $halo + 1}] \
    [expr {[lindex $box 2] + $halo - 1}] [expr {[lindex $box 3] + $halo - 1}]]
  foreach row [$block getRows] {
    if {[boxes_overlap [box_of [$row getBBox]] $keep_out]} {
      rule_fail "row [$row getName] lies within $halo_um um of [$inst getName]"
      break
    }
  }
}

# stacked macros
# A macro above or below another must stand at least one halo from it, because an SRAM's lowest M4 pin
# lies within 0.1 um of its lower edge.
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  foreach other $macros {
    lassign [box_of [$other getBBox]] other_x0 other_y0 other_x1 other_y1
    if {$other eq $inst || $other_x0 >= $x1 || $x0 >= $other_x1 || $other_y0 < $y1} {
      continue
    }
    set gap [expr {double($other_y0 - $y1) / $dbu}]
    if {$gap < $halo_um} {
      rule_fail [format "%s stands %.3f um above %s, less than the %.1f um halo" [$other getName] $gap \
        [$inst getName] $halo_um]
    }
  }
}

# macro orientation
# The signal pins' edge must face a strip of logic: beyond the halo, pin_face_um deep, inside the core and
# clear of every other macro.
foreach inst $macros {
  set box [box_of [$inst getBBox]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [box_of [$iterm getBBox]]
    lappend pins [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}] \
      [expr {([lindex $pin_box 1] + [lindex $pin_box 3]) / 2}]
  }
  set sides {}
  foreach {x y} $pins {
    set distances [list [expr {$x - [lindex $box 0]}] west [expr {[lindex $box 2] - $x}] east \
      [expr {$y - [lindex $box 1]}] south [expr {[lindex $box 3] - $y}] north]
    dict incr sides [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  }
  if {[dict size $sides] != 1} {
    rule_fail "[$inst getName] has signal pins on several edges: $sides"
    continue
  }
  set depth [expr {int($pin_face_um * $dbu) + $halo}]
  lassign $box x0 y0 x1 y1
  switch [dict keys $sides] {
    west {set strip [list [expr {$x0 - $depth}] $y0 $x0 $y1]}
    east {set strip [list $x1 $y0 [expr {$x1 + $depth}] $y1]}
    south {set strip [list $x0 [expr {$y0 - $depth}] $x1 $y0]}
    north {set strip [list $x0 $y1 $x1 [expr {$y1 + $depth}]]}
  }
  if {[lindex $strip 0] < [$core xMin] || [lindex $strip 1] < [$core yMin] ||
      [lindex $strip 2] > [$core xMax] || [lindex $strip 3] > [$core yMax]} {
    rule_fail "[$inst getName] faces its pins [dict keys $sides] onto the core edge"
  }
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap $strip [box_of [$other getBBox]]]} {
      rule_fail "[$inst getName] faces its pins [dict keys $sides] onto [$other getName]"
    }
  }
  puts "[$inst getName]: [$inst getOrient], pins face [dict keys $sides]"
}

# pin sides and layers
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
set lower_third [expr {[$die yMin] + [$die dy] / 3}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        rule_fail "pin $name has a shape on [$layer getName], above $top_layer"
      }
      if {$supply && [$layer getName] ne $top_layer} {
        continue
      }
      if {$supply} {
        set has_top_shape($name) 1
      }
    }
  }
  if {$supply} {
    continue
  }
  set placed [expr {[$bterm getFirstPinPlacementStatus] ne "NONE"}]
  set box [box_of [$bterm getBBox]]
  if {!$placed} {
    rule_fail "pin $name is not placed"
  } elseif {[regexp {^tri_} $name]} {
    if {[lindex $box 0] != [$die xMin] || [lindex $box 3] > $lower_third} {
      rule_fail "triangle pin $name is not on the lower third of the west edge"
    }
  } elseif {[lindex $box 3] != [$die yMax]} {
    rule_fail "pin $name is not on the north edge"
  }
}
foreach supply {VDD VSS} {
  if {![info exists has_top_shape($supply)]} {
    rule_fail "supply $supply has no pin on $top_layer"
  }
}
foreach wire [$block getNets] {
  if {[$wire getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach special [$wire getSWires] {
    foreach shape [$special getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        rule_fail "supply [$wire getName] has wiring on [$layer getName], above $top_layer"
        break
      }
    }
  }
}

# scan chains
# Each chain of SCAN_CHAINS is traced from its scan_in port through SI and QN to its scan_out port, and
# every scan flop must sit on exactly one chain, whose flops all take the chain's clock.
source [file join [file dirname [info script]] .. common scan_util.tcl]
set on_chain {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clock
  set traced [scan_trace $block $index]
  if {[lindex $traced 0] ne "ok"} {
    rule_fail "chain $index: [lindex $traced 1]"
    continue
  }
  set flops [lindex $traced 1]
  foreach flop $flops {
    if {[dict exists $on_chain [$flop getName]]} {
      rule_fail "[$flop getName] is on chains [dict get $on_chain [$flop getName]] and $index"
    }
    dict set on_chain [$flop getName] $index
    set root [scan_clock_root [$flop findITerm CLK]]
    if {$root ne $clock} {
      rule_fail "chain $index ($clock) holds [$flop getName] on clock '$root'"
    }
  }
  puts "chain $index on $clock: [llength $flops] flops"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    rule_fail "scan flop [$inst getName] is on no chain"
  }
}

if {$::failures} {
  puts "floorplan rules: $::failures failed"
  exit 1
}
puts "floorplan rules: passed"
