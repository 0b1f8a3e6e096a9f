# chains by location
# SCAN_CHAINS lists the level's chains as index:clock. The scan flops of one clock are ordered in a
# serpentine over bands of the core (10.8 um, 40 rows) and cut into that clock's chains in turn, so each
# chain covers one compact stretch. SDFH has only QN, so every chain inverts from one flop to the next.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_height [expr {int(10.8 * $dbu)}]
set last_exclude [expr {[info exists ::env(SCAN_LAST_EXCLUDE)] ? $::env(SCAN_LAST_EXCLUDE) : {*sync*stage1*}}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
source [file join [file dirname [info script]] scan_util.tcl]

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set band [expr {($y - [$core yMin]) / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend by_clock $root [list $band $key [$inst getName] $inst]
}

set chains_of_clock {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clock
  dict lappend chains_of_clock $clock $index
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $chains_of_clock $clock]} {
    error "scan stitch: flops on $clock but no chain for that clock in SCAN_CHAINS"
  }
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# written by flow/common/scan_stitch.tcl: chain, clock, length, then the flops from scan_in to scan_out"

dict for {clock indices} $chains_of_clock {
  if {![dict exists $by_clock $clock]} {
    error "scan stitch: no scan flop on $clock"
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 [dict get $by_clock $clock]]]]
  set count [llength $ordered]
  set chain_count [llength $indices]

  for {set c 0} {$c < $chain_count} {incr c} {
    set index [lindex $indices $c]
    set first [expr {$c * $count / $chain_count}]
    set last [expr {($c + 1) * $count / $chain_count - 1}]
    set flops [lmap entry [lrange $ordered $first $last] {lindex $entry 3}]

    # A chain must not end on a synchronizer's first stage, so such a flop moves one place up.
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [string match $last_exclude [[lindex $flops $end] getName]]} {
      set flops [lreplace $flops [expr {$end - 1}] $end [lindex $flops $end] [lindex $flops [expr {$end - 1}]]]
      incr end -1
    }
    if {[string match $last_exclude [[lindex $flops end] getName]]} {
      error "scan stitch: chain $index can only end on a synchronizer's first stage"
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan stitch: chain $index has no scan_in or scan_out port"
    }

    set previous [$scan_in getNet]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [scan_net_of $block [$flop findITerm QN] "scan_net_[$flop getId]"]
    }

    # The port leaves its tie cell from synthesis (and any port buffer after it) for a buffer on the
    # chain's last QN, which also keeps the port load off that functional net.
    set net [$scan_out getNet]
    set port_net [odb::dbNet_create $block "scan_out${index}_net"]
    $scan_out connect $port_net
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set inst [[lindex [$net getITerms] 0] getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $upstream
    }
    set driver [odb::dbInst_create $block $buffer_master "scan_out${index}_driver"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net
    lassign [[lindex $flops end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    puts "scan chain $index on $clock: [llength $flops] flops"
    puts $listing "chain $index $clock [llength $flops]"
    foreach flop $flops {
      puts $listing [$flop getName]
    }
  }
}
close $listing
