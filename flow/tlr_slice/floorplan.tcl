# content at synthesis
# Plain flops are counted at the size of the scan flop that replaces them after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    set master $scan_master
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core size
# The height is set by the block's floorplan, where three slices stand along the south edge and S0 in the
# west arm, so the utilization target sets the width.
set site [$scan_master getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {int(round($::env(SLICE_CORE_HEIGHT) / $row_height / 2.0)) * 2}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $::env(SLICE_UTILIZATION)}]
set core_width [expr {ceil($core_area / $core_height / $site_width / 2.0) * 2.0 * $site_width}]

set margin $::env(SLICE_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] \
  [expr {$margin + $core_height}]]

puts [format "slice content: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "slice core: %.3f x %.3f um (%d rows) at %.1f%%" $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "slice die: $::env(DIE_AREA)"

# fanout limit for the stock repairs from the floorplan on, written into the flow's SDC: with the
# kit's limit alone six nets of fanout 39 to 114 kept one driver and read up to 403 ps at SS once
# routed (slice-signoff-9); slice-trial-11 split them into trees ahead of the global route
set_max_fanout $::env(SLICE_MAX_FANOUT) [current_design]
puts "slice max fanout: $::env(SLICE_MAX_FANOUT)"
