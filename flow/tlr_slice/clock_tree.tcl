# The stock tree hangs the clock gates on a macro tree of its own and balances only the mean of each
# subtree, which left gated and free registers up to 70 ps apart. Here the gates are cloned by location,
# one tree of equal depth carries the gate copies and the leaf drivers of the free registers, and the
# balancing step (clock_balance.tcl) trims each branch by its measured delay.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set ::clock_leaf_cell BUFx12_ASAP7_75t_L
set ::clock_driver_cell BUFx16f_ASAP7_75t_L

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split a list of {iterm x y} by the median of the longer side until each part is small
proc cluster_sinks {sinks max_count max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $max_count && $width + $height <= $max_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [cluster_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [cluster_sinks [lrange $sorted $half end] $max_count $max_span]]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

proc load_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_location $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# gate clones
# A gate's registers are spread over up to 90 um, and one driver behind the gate left 190 ps of slew on
# the far pins. Each gate is cloned once for every compact cluster of its registers (at most 16 within
# 36 um), and each copy sits at its cluster and drives it directly. The copies share the clock, the
# enable and the test enable, so function and scan are unchanged.
# Copies of two to four registers over 30 um left 95 ps of slew at SS behind an ICGx2 once routed,
# so the size follows the wire as much as the count.
proc gate_master {count} {
  return [expr {$count <= 8 ? "ICGx4_ASAP7_75t_L" : "ICGx5_ASAP7_75t_L"}]
}

set db [ord::get_db]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set clusters [cluster_sinks [load_sinks $gated_net] 16 [expr {36 * $dbu}]]
  set first 1
  foreach cluster $clusters {
    set master [$db findMaster [gate_master [llength $cluster]]]
    if {$first} {
      set copy $gate
      $copy swapMaster $master
      set first 0
    } else {
      incr clone_count
      set copy [odb::dbInst_create $block $master clock_gate_clone_$clone_count]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block clock_gate_clone_${clone_count}_clk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [centroid $cluster] x y
    $copy setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $copy setPlacementStatus PLACED
  }
  $gated_net setSigType CLOCK
}
puts "clock gates: [llength $gates] gates, $clone_count clones"

# SRAM clock pins
# They are left off the tree while it is built, and the balancing step taps them into it about 40 ps
# ahead of the registers that drive them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      $iterm disconnect
    }
  }
}

# register tree
# Free registers get leaf drivers (at most 16 within 30 um), which stand at the level of the gate copies.
# Branch drivers take both (at most 12 within 40 um), then trunk drivers (at most 12 within 60 um), stem
# drivers (at most 6 within 100 um) and one root at their centre.
set clock_net [[$block findBTerm clk] getNet]
proc build_level {net sinks max_count max_span cell prefix} {
  set next_sinks {}
  foreach cluster [cluster_sinks $sinks $max_count [expr {$max_span * $::dbu}]] {
    set pins {}
    foreach sink $cluster {
      lappend pins [get_pins [iterm_name [lindex $sink 0]]]
    }
    incr ::clock_buffer_count
    set name ${prefix}_$::clock_buffer_count
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] \
      -load_pins $pins -location [centroid $cluster] -buffer_name $name -net_name ${name}_clk]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    set input [$buffer findITerm A]
    lassign [iterm_location $input] x y
    lappend next_sinks [list $input $x $y]
  }
  return $next_sinks
}
set ::clock_buffer_count 0

set free_sinks {}
set gate_sinks {}
foreach iterm [$clock_net getITerms] {
  lassign [iterm_location $iterm] x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_sinks [list $iterm $x $y]
  } else {
    lappend free_sinks [list $iterm $x $y]
  }
}
set sinks [build_level $clock_net $free_sinks 16 30 $::clock_leaf_cell clock_leaf]
set sinks [build_level $clock_net [concat $sinks $gate_sinks] 12 40 $::clock_leaf_cell clock_branch]
set sinks [build_level $clock_net $sinks 12 60 $::clock_driver_cell clock_trunk]
set sinks [build_level $clock_net $sinks 6 100 $::clock_driver_cell clock_stem]
build_level $clock_net $sinks 1000 1000 $::clock_driver_cell clock_root
$clock_net setSigType CLOCK
puts "clock tree: $::clock_buffer_count buffers, [llength $free_sinks] free registers, [llength $gate_sinks] gates"

# The tree is complete; the tree builder only reports it (the port net has one load).
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -no_insertion_delay -clk_nets [$clock_net getName]]
