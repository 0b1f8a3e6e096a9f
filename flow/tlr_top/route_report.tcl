# usage: make run RUN_SCRIPT=route_report.tcl in the top's flow, after global route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set summary [open $::env(REPORTS_DIR)/5_1_grt_summary.txt w]
proc out {text} {
  puts $text
  puts $::summary $text
}

# overflow left by the global router, in the report of its last pass after the repairs
set overflow 0
set last $::global_route_congestion_report
foreach name {congestion_post_repair_design congestion_post_repair_timing congestion_post_recover_power} {
  if {[file exists $::env(REPORTS_DIR)/$name.rpt]} {
    set last $::env(REPORTS_DIR)/$name.rpt
  }
}
if {[file exists $last]} {
  set overflow [llength [regexp -all -inline {violation type} [exec cat $last]]]
}
out "global route overflow edges $overflow ([file tail $last])"

# band track use at global route
set band_guides $::env(RESULTS_DIR)/route.guide
set band_report $::env(REPORTS_DIR)/5_1_grt_band.txt
source $::env(TLR_ROOT)/flow/tlr_top/band_use.tcl
out [lindex [split [string trim [exec cat $band_report]] "\n"] end]

# slack at each corner
foreach corner {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    out [format "%-5s %-5s worst %8.1f ps, total %10.1f ps, %d failing endpoints" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing]
  }
}

# clock latency at each corner: slice pins, cache macro pins and the top's registers
proc latency_at {pin_name corner} {
  set vertex [lindex [[sta::get_pin_error pin $pin_name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] * 1e12}]
}
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {slow fast} {
  set line "$corner clock latency (ps):"
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    append line [format " %s %.1f" $instance [latency_at $instance/clk $corner]]
  }
  foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    append line [format " %s %.1f" [file tail [file dirname [get_full_name $inst]]] [latency_at [get_full_name $inst]/clk $corner]]
  }
  set values {}
  dict for {pin corners} $registers {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  append line [format " registers mean %.1f min %.1f max %.1f (%d)" $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  out $line
}

# cells, hold buffers and SLVT share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set slvt 0
set hold 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match hold* [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
out [format "cells %d, area %.1f um2, SLVT %.1f%%, hold buffers %d (%.1f um2, %.2f%% of cell area)" \
  $cells $area [expr {100.0 * $slvt / $cells}] $hold $hold_area [expr {100.0 * $hold_area / $area}]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_hold.txt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/5_1_grt_skew.txt
