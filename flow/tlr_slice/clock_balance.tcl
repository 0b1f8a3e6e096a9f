# Balancing is done on late arrivals at the slow corner, where the insertion budget applies.
set ::block [ord::get_db_block]
set block $::block
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set ::clock_pad_count 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  return [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the registers clocked through a net, through buffers
proc register_clocks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match SDF* [$master getName]]} {
      lappend found $iterm
    } elseif {[string match BUF* [$master getName]]} {
      lappend found {*}[register_clocks [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# stages of one buffer each in front of a clock pin, placed at the pin, or dx dbu beside it
proc pad {iterm count {cell BUFx2_ASAP7_75t_L} {dx 0}} {
  set box [$iterm getBBox]
  for {set k 0} {$k < $count} {incr k} {
    incr ::clock_pad_count
    set name clock_pad_$::clock_pad_count
    set net [$iterm getNet]
    set pin [get_pins [iterm_name $iterm]]
    set buffer [make_instance $name [lindex [get_lib_cells */$cell] 0]]
    set output [make_net ${name}_clk]
    set input [get_nets [$net getName]]
    disconnect_pin $input $pin
    connect_pin $output $pin
    connect_pin $input [get_pins -of_objects $buffer -filter "direction == input"]
    connect_pin $output [get_pins -of_objects $buffer -filter "direction == output"]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setLocation [expr {[$box xMin] + $dx}] [$box yMin]
    $inst setPlacementStatus PLACED
    [sta::sta_to_db_net $output] setSigType CLOCK
  }
}

# branches
# A branch is a gate or a leaf driver of free registers, and is padded as a whole.
set ::branches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend ::branches [list [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
  } elseif {[regexp {(^|/)clock_leaf_} [$inst getName]]} {
    lappend ::branches [list [$inst findITerm A] [[$inst findITerm Y] getNet]]
  }
}

proc branch_means {} {
  set means {}
  foreach branch $::branches {
    lassign $branch handle net
    lappend means [mean_arrival [register_clocks $net]]
  }
  return $means
}

# trim every branch to one target
# The target is the 75th percentile of the branches' mean arrivals, and a branch early by more than
# 8 ps gets BUFx2 stages at its input (about 17 ps each at SS). Later branches are left as built:
# moving them up the tree loads the trunk above and delays their neighbours.
set means [lsort -real [branch_means]]
set target [lindex $means [expr {int(0.75 * [llength $means])}]]
for {set round 1} {$round <= 3} {incr round} {
  set early {}
  foreach branch $::branches mean [branch_means] {
    set error [expr {$mean - $target}]
    if {$error < -8.0} {
      lappend early [list [lindex $branch 0] [expr {max(1, int(round(-$error / 17.0)))}]]
    }
  }
  foreach item $early {
    pad {*}$item
  }
  estimate_parasitics -placement
  puts [format "clock balance round %d: target %.1f ps, %d branches padded" $round $target [llength $early]]
  if {[llength $early] == 0} {
    break
  }
}

# SRAM clock pins
# Each gets a BUFx12 of its own beside it, because an SRAM clock pin loads 25 fF, and that buffer is
# tapped onto the register tree's net nearest to it whose arrival, with about 1 ps a micron of wire and
# 25 ps for the buffer, comes just ahead of 10 ps before the registers. The SRAM paths have over 500 ps
# of setup slack, so the pins are kept within the registers' skew and their input hold is met with
# buffers. A pin still late by more than 8 ps then moves one net up the tree.
set sram_target [expr {$target - 10.0}]
set candidates {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[regexp {clock_(leaf|branch|trunk|stem)_} [$inst getName]]} {
    lappend candidates [list [$output getNet] [late_arrival $output] [$inst getBBox]]
  }
}
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival driver_box
      set distance [expr {(abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)) / double($dbu)}]
      set estimate [expr {$arrival + 1.0 * $distance + 25.0}]
      set cost [expr {abs($estimate - $sram_target) + 0.5 * $distance}]
      if {$estimate < $sram_target && $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    connect_pin [get_nets [$best getName]] [get_pins [iterm_name $iterm]]
    lappend sram_clocks $iterm
  }
}
estimate_parasitics -placement
# The buffer stands one core strap pitch (5.4 um) into the core from the pin. At the pin it landed
# on the row end beside the macro's halo, which its row's rail feeds from one side only: at 14 uW
# it gave the slice's worst static drop (0.506% on VDD in slice-signoff-4).
foreach iterm $sram_clocks {
  set macro_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set macro_x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set dx [expr {round(5.4 * $dbu)}]
  if {$pin_x < $macro_x} {
    set dx [expr {-$dx}]
  }
  pad $iterm 1 BUFx12_ASAP7_75t_L $dx
}
estimate_parasitics -placement

set raised 0
foreach iterm $sram_clocks {
  if {[late_arrival $iterm] - $sram_target > 8.0} {
    set buffer [[net_driver [$iterm getNet]] getInst]
    set input [$buffer findITerm A]
    set net [$input getNet]
    set upper [[[net_driver $net] getInst] findITerm A]
    set pin [get_pins [iterm_name $input]]
    disconnect_pin [get_nets [$net getName]] $pin
    connect_pin [get_nets [[$upper getNet] getName]] $pin
    incr raised
  }
}
estimate_parasitics -placement

# The estimate of the tap is coarse, so a pin that lands early by more than 8 ps gets BUFx2 stages
# ahead of its buffer, as the register branches do.
set padded 0
foreach iterm $sram_clocks {
  set error [expr {[late_arrival $iterm] - $sram_target}]
  if {$error < -8.0} {
    pad [[[net_driver [$iterm getNet]] getInst] findITerm A] [expr {max(1, int(round(-$error / 17.0)))}]
    incr padded
  }
}
estimate_parasitics -placement
set arrivals {}
foreach iterm $sram_clocks {
  lappend arrivals [format %.1f [late_arrival $iterm]]
}
puts [format "SRAM clock pins: target %.1f ps, %d moved up, %d padded, arrivals %s" $sram_target $raised $padded $arrivals]

source $::env(TLR_FLOW)/tlr_slice/scan_order.tcl

# signal nets to the moved gates
# The enables and the test enable now reach every gate copy, up to 90 um apart. Their estimates
# read 40 ps of slew where the routed nets of slice-build-4 gave up to 519 ps, so every net is
# buffered to at most 60 um of wire, whatever its estimate (a 40 um limit overflowed the global
# route in slice-build-5b).
estimate_parasitics -placement
repair_design -max_wire_length 60

# timing repair against the constraints as read after the tree
source $::env(TLR_FLOW)/common/post_cts.tcl
