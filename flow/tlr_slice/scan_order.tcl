# chains in clock-tree order
# The chains were stitched by location before the tree existed, so neighbours on a chain often hang on
# different leaf nets, and every such shift needs hold buffers. Here the scan flops are restitched so
# that the flops of one leaf net follow each other: leaf nets in a serpentine over bands of 10.8 um by
# their centroid, and the flops of each net by nearest neighbour. The chains keep their count and
# lengths, and scan_chains.txt is written again.
source $::env(TLR_FLOW)/common/scan_util.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_height [expr {int(10.8 * $dbu)}]
set last_exclude {*sync*stage1*}

proc flop_xy {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# current chains
set chain_indices {}
set chain_lengths {}
set chain_heads {}
set chain_tails {}
set chain_clocks {}
set flops {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clock
  lassign [scan_trace $block $index] status traced
  if {$status ne "ok"} {
    error "scan order: chain $index $traced"
  }
  # the port's buffer chain, up to the input that the last flop drives
  set tail ""
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {$tail eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan order: scan_out\[$index\] is not buffered from its last flop"
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq [lindex $traced end]} {
        set tail $input
      }
    }
  }
  lappend chain_indices $index
  lappend chain_clocks $clock
  lappend chain_lengths [llength $traced]
  lappend chain_heads [[[lindex $traced 0] findITerm SI] getNet]
  lappend chain_tails $tail
  lappend flops {*}$traced
}

# flops by leaf net
set groups {}
foreach flop $flops {
  dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
}
set ordered_groups {}
dict for {name members} $groups {
  set x 0.0
  set y 0.0
  foreach flop $members {
    lassign [flop_xy $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set band [expr {int(($y - [$core yMin]) / $band_height)}]
  lappend ordered_groups [list $band [expr {$band % 2 ? -$x : $x}] $name $members]
}
set ordered_groups [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $ordered_groups]]]

set order {}
set last_x [$core xMin]
set last_y [$core yMin]
foreach group $ordered_groups {
  set pending [lindex $group 3]
  while {[llength $pending]} {
    set best 0
    set best_distance 1e18
    set k 0
    foreach flop $pending {
      lassign [flop_xy $flop] fx fy
      set distance [expr {abs($fx - $last_x) + abs($fy - $last_y)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    set flop [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    lappend order $flop
    lassign [flop_xy $flop] last_x last_y
  }
}

# old links
set old_nets {}
foreach flop $flops {
  lappend old_nets [[[$flop findITerm SI] getNet] getName]
  [$flop findITerm SI] disconnect
}
foreach tail $chain_tails {
  lappend old_nets [[$tail getNet] getName]
  $tail disconnect
}

# new links
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# written by flow/tlr_slice/scan_order.tcl: chain, clock, length, then the flops from scan_in to scan_out"
set first 0
set links 0
foreach index $chain_indices clock $chain_clocks length $chain_lengths head $chain_heads tail $chain_tails {
  set members [lrange $order $first [expr {$first + $length - 1}]]
  incr first $length

  # A chain must not end on a synchronizer's first stage, so such a flop moves one place up.
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [string match $last_exclude [[lindex $members $end] getName]]} {
    set members [lreplace $members [expr {$end - 1}] $end [lindex $members $end] [lindex $members [expr {$end - 1}]]]
    incr end -1
  }
  if {[string match $last_exclude [[lindex $members end] getName]]} {
    error "scan order: chain $index can only end on a synchronizer's first stage"
  }

  set previous $head
  set previous_net ""
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    if {$previous_net ne "" && $previous_net eq [[$flop findITerm CLK] getNet]} {
      incr links
    }
    set previous_net [[$flop findITerm CLK] getNet]
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$flop getId]"]
      $output connect $previous
    }
  }
  $tail connect $previous

  puts $listing "chain $index $clock [llength $members]"
  foreach flop $members {
    puts $listing [$flop getName]
  }
}
close $listing

# Buffers that repair put on the old links are left without loads, and are removed up to the flop.
set removed 0
set pending $old_nets
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  set output [lindex [$net getITerms] 0]
  set driver [$output getInst]
  if {![$output isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne "NULL"} {
    lappend pending [$upstream getName]
  }
}

foreach index $chain_indices {
  lassign [scan_trace $block $index] status traced
  if {$status ne "ok"} {
    error "scan order: chain $index after restitching: $traced"
  }
}
puts [format "scan order: %d flops, %d leaf nets, %d of %d links within one leaf net, %d buffers removed" \
  [llength $order] [dict size $groups] $links [expr {[llength $order] - [llength $chain_indices]}] $removed]
