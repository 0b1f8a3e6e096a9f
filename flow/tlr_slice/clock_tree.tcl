# Most registers sit behind one of the clock gates, and the gated registers of one gate are scattered
# across the slice (the output stage's metadata gates span up to 35 x 60 um). The stock tree hangs the
# gates on a macro tree of its own and balances only the mean of each subtree, which left gated and free
# registers up to 70 ps apart. Here every gate gets a driver of its own, built the same way for all,
# one tree of equal depth carries gates and free registers, and the balancing step (clock_balance.tcl)
# trims each branch by its measured delay.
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

# gate leaf drivers
# Each gate is moved to the centre of its registers and drives one BUFx16f beside it, which drives the
# registers. ICGx1 is too weak for the wire itself (over 130 ps of slew at SS on 10 fF). A gate with
# more than 32 registers drives clusters of at most 16 within 60 um through that buffer, and its clock
# pin is taken one stage earlier in the tree.
set gate_count 0
set leaf_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [load_sinks $gated_net]
  lassign [centroid $sinks] x y
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  set pins {}
  foreach sink $sinks {
    lappend pins [get_pins [iterm_name [lindex $sink 0]]]
  }
  set name clock_gate_driver_$gate_count
  set driver [insert_buffer -buffer_cell $::clock_driver_cell -net [$gated_net getName] -load_pins $pins \
    -location [list [expr {$x + 1.0}] $y] -buffer_name $name -net_name ${name}_clk]
  set source_net [[[sta::sta_to_db_inst $driver] findITerm Y] getNet]
  $source_net setSigType CLOCK
  $gated_net setSigType CLOCK
  if {[llength $sinks] <= 32} {
    continue
  }
  set ::large_gates($inst) 1
  foreach cluster [cluster_sinks $sinks 16 [expr {60 * $dbu}]] {
    set pins {}
    foreach sink $cluster {
      lappend pins [get_pins [iterm_name [lindex $sink 0]]]
    }
    incr leaf_count
    set name clock_gate_cluster_$leaf_count
    set leaf [sta::sta_to_db_inst [insert_buffer -buffer_cell $::clock_leaf_cell -net [$source_net getName] \
      -load_pins $pins -location [centroid $cluster] -buffer_name $name -net_name ${name}_clk]]
    [[$leaf findITerm Y] getNet] setSigType CLOCK
  }
}
puts "clock gates: $gate_count gates, $leaf_count leaf drivers under the largest"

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
# Free registers get leaf drivers (at most 20 within 35 um) and branch drivers (at most 12 within
# 40 um). The gates join the branch drivers one level up, on trunk drivers (at most 12 within 45 um),
# because a gate and its own driver take the time of a branch and a leaf driver. Stem drivers (at most
# 6 within 80 um, the large gates among them) and one root at their centre complete the tree.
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
set large_gate_sinks {}
foreach iterm [$clock_net getITerms] {
  lassign [iterm_location $iterm] x y
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend free_sinks [list $iterm $x $y]
  } elseif {[info exists ::large_gates($inst)]} {
    lappend large_gate_sinks [list $iterm $x $y]
  } else {
    lappend gate_sinks [list $iterm $x $y]
  }
}
set sinks [build_level $clock_net $free_sinks 20 35 $::clock_leaf_cell clock_leaf]
set sinks [build_level $clock_net $sinks 12 40 $::clock_leaf_cell clock_branch]
set sinks [build_level $clock_net [concat $sinks $gate_sinks] 12 45 $::clock_driver_cell clock_trunk]
set sinks [build_level $clock_net [concat $sinks $large_gate_sinks] 6 80 $::clock_driver_cell clock_stem]
build_level $clock_net $sinks 1000 1000 $::clock_driver_cell clock_root
$clock_net setSigType CLOCK
puts "clock tree: $::clock_buffer_count buffers, [llength $free_sinks] free registers, [llength $gate_sinks] gates"

# The tree is complete; the tree builder only reports it (the port net has one load).
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -no_insertion_delay -clk_nets [$clock_net getName]]
