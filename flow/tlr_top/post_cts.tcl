# latency measurement as the constraints use it
source /opt/signoff/sdc.tcl

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::corner $::env(TOP_CLOCK_CORNER)

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a clock buffer at x y (dbu) between input_net and a new net, which it returns
proc clock_buffer {name cell input_net x y} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $output
}

# one buffer at x y ahead of a clock input
proc pad_load {iterm cell prefix x y} {
  incr ::pads($prefix)
  set net [clock_buffer ${prefix}_$::pads($prefix) $cell [$iterm getNet] $x $y]
  $iterm disconnect
  $iterm connect $net
}

# latency of the rising edge at a clock pin, midway between early and late, in ps
proc latency {pin_name} {
  set vertex [lindex [[sta::get_pin_error pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $times clk $::corner] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock pins of the top's own registers on clk, and their mean latency
proc register_latency {} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend values [expr {[dict get $corners $::corner] * 1e12}]
  }
  return [list [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# each new buffer is legalized before the arrivals are read, because legalizing moves them
proc update_timing {} {
  detailed_placement -incremental
  estimate_parasitics -placement
  sta::find_timing_cmd 1
}

# slice insertion from the views' clock tree path, unless set
proc slice_insertion {} {
  if {[info exists ::env(TOP_SLICE_INSERTION)] && $::env(TOP_SLICE_INSERTION) ne ""} {
    return $::env(TOP_SLICE_INSERTION)
  }
  set handle [open $::env(SLICE_SLOW_LIB)]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> value]} {
    utl::error FLW 201 "no max_clock_tree_path in $::env(SLICE_SLOW_LIB)"
  }
  return $value
}

# the clock is propagated for the measurements below; the constraints are read again at the end
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set clock_net [[$::block findBTerm clk] getNet]
lassign [pin_center [lindex [[$::block findBTerm clk] getBPins] 0]] root_x root_y
set root_y [expr {$root_y - round(1.0 * $::dbu)}]
set register_loads [$clock_net getITerms]
puts "register tree roots: [lmap iterm $register_loads { [$iterm getInst] getName }]"

# root buffer at the clock pin drives the trunk to the taps, and the register tap drives the
# tree that was just built
set trunk [clock_buffer clk_root BUFx16f_ASAP7_75t_L $clock_net $root_x $root_y]
lassign [[[lindex $register_loads 0] getInst] getLocation] x y
set registers [clock_buffer clk_tap_registers BUFx12f_ASAP7_75t_L $trunk $x $y]
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $registers
}

# taps: west for S0 and S1, centre for S2, east for S3, each on the slices' clock pins
foreach held $::held_clock_pins {
  lassign $held inst_name pin_name
  set held_pin($inst_name) [[$::block findInst $inst_name] findITerm $pin_name]
}
set west_pins [list $held_pin(u_slice0) $held_pin(u_slice1)]
lassign [pin_center $held_pin(u_slice0)] x0 y0
lassign [pin_center $held_pin(u_slice1)] x1 y1
set west [clock_buffer clk_tap_west BUFx12f_ASAP7_75t_L $trunk [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
foreach iterm $west_pins { $iterm connect $west }
foreach {tap slice} {centre u_slice2 east u_slice3} {
  lassign [pin_center $held_pin($slice)] x y
  set net [clock_buffer clk_tap_$tap BUFx12f_ASAP7_75t_L $trunk $x [expr {$y + round(2.0 * $::dbu)}]]
  $held_pin($slice) connect $net
}
update_timing

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
proc slice_latencies {slices} {
  return [lmap slice $slices { latency $slice/clk }]
}
puts "slice clock pins before padding (ps, $::corner): [lmap value [slice_latencies $slices] { format %.1f $value }]"

# the cache macros' clock pins hang on a tap of their own in the strip
set ::cache_pins {}
set xs {}
set ys {}
foreach held $::held_clock_pins {
  lassign $held inst_name pin_name
  if {[string match u_slice* $inst_name]} continue
  lappend ::cache_pins $inst_name/$pin_name
  lassign [pin_center $held_pin($inst_name)] x y
  lappend xs $x
  lappend ys $y
}
set cache [clock_buffer clk_tap_cache BUFx12f_ASAP7_75t_L $trunk [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
foreach pin $::cache_pins {
  $held_pin([file dirname $pin]) connect $cache
}

# Pad buffers go ahead of a clock input until the pins behind it (the registers, if none are
# named) come within a margin of the target. Each round adds as many pads as the deficit calls
# for at the pad delay seen so far.
proc arrival_of {pins} {
  if {[llength $pins]} {
    return [mean [lmap pin $pins { latency $pin }]]
  }
  return [lindex [register_latency] 0]
}
proc pad_to {input pins target margin prefix} {
  lassign [[$input getInst] getLocation] x y
  set step 25.0
  update_timing
  set now [arrival_of $pins]
  for {set round 0} {$round < 8 && $target - $now >= $margin} {incr round} {
    set count [expr {max(1, round(($target - $now - $margin / 2.0) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      pad_load $input BUFx4_ASAP7_75t_L $prefix $x $y
    }
    update_timing
    set before $now
    set now [arrival_of $pins]
    set step [expr {max(10.0, ($now - $before) / $count)}]
  }
  return $now
}
proc tap_input {tap} {
  return [[$::block findInst clk_tap_$tap] findITerm A]
}

# The tree builder reaches the few registers placed far from the rest (at the foot of a channel
# or in the west margin) through long leaf wires. The leaf buffers that drive registers more than
# TOP_LATE_REGISTER ps behind the mean are fed from the register tap instead and padded back to
# the mean.
proc driver_of {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}
update_timing
lassign [register_latency] register_mean
set late {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  if {[dict get $corners $::corner] * 1e12 < $register_mean + $::env(TOP_LATE_REGISTER)} continue
  set driver [driver_of [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  dict set late [$driver getName] $driver
}
dict for {name leaf} $late {
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $registers
  set sinks {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  pad_to $input $sinks $register_mean 12.0 clk_pad_late
  puts [format "late leaf %s (%d registers) fed from the register tap: %.1f ps" $name [llength $sinks] \
    [mean [lmap pin $sinks { latency $pin }]]]
}

# The slices' own registers sit one slice insertion behind the slice pin, so the slice pins are
# brought to the top registers' mean less that insertion (or to the latest slice pin, if later),
# and only then is the register tree delayed, should the slices still be later. The cache pins
# follow, TOP_CACHE_EARLY ahead of the registers: the early clock gives the macro inputs their
# hold time without hold buffers.
set ::insertion [slice_insertion]
proc balance {} {
  set slices {u_slice0 u_slice1 u_slice2 u_slice3}
  update_timing
  lassign [register_latency] register_mean
  set slice_target [expr {max([tcl::mathfunc::max {*}[slice_latencies $slices]], $register_mean - $::insertion)}]
  foreach tap {west centre east} slice {u_slice0 u_slice2 u_slice3} {
    pad_to [tap_input $tap] $slice/clk $slice_target 10.0 clk_pad_$tap
  }
  set register_target [expr {[mean [slice_latencies $slices]] + $::insertion}]
  pad_to [tap_input registers] {} $register_target 12.0 clk_pad_registers
  lassign [register_latency] register_mean
  pad_to [tap_input cache] $::cache_pins [expr {$register_mean - $::env(TOP_CACHE_EARLY)}] 12.0 clk_pad_cache
  lassign [register_latency] register_mean register_min register_max registers
  puts [format "slice pins %s ps, target %.1f; registers mean %.1f ps (%.1f to %.1f, %d), target %.1f; cache pins %s ps" \
    [lmap value [slice_latencies $slices] { format %.1f $value }] $slice_target \
    $register_mean $register_min $register_max $registers $register_target \
    [lmap pin $::cache_pins { format %.1f [latency $pin] }]]
}
puts [format "slice insertion %.1f ps, %s corner" $::insertion $::corner]
balance
global_connect

# Port budgets count from the mean arrival at the registers, which exists only now that the tree
# is built, so the constraints are read again before the timing repair that the stock step skips.
read_sdc $::env(TLR_SDC_FILE)
set_propagated_clock [all_clocks]

# The output ports under S1 are reached over about 130 um of M7 across the slice, where no repeater
# can stand. The flow's port buffers there are BUFx2, which the later repairs leave as they are:
# on top-trial-6 they left 300 to 360 ps at the ports at global route, and on top-trial-4 up to
# 548 ps once extracted. Each becomes a BUFx12f, whose drive leaves the slew to the wire.
set s1 [[$::block findInst u_slice1] getBBox]
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set swapped 0
foreach bterm [$::block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} continue
  set box [[lindex $bpins 0] getBBox]
  if {[$box yMax] > [$s1 yMax] || [$box xMin] < [$s1 xMin] || [$box xMax] > [$s1 xMax]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getMaster] ne $strong} {
      $inst swapMaster $strong
      incr swapped
    }
  }
}
puts "port buffers under S1 made BUFx12f: $swapped"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
