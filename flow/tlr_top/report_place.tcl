# usage: openroad -exit report_place.tcl with ODB, SLICE_SLOW_LIB and REPORT in the environment
# The constraints are read whole, because the copies that the flow hands on between
# stages lose the derates.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(SLICE_SLOW_LIB)
read_db $::env(ODB)
read_sdc $::env(TLR_SDC_FILE)
source $::env(TLR_ROOT)/flow/common/asap7_rc.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
proc out {text} {
  puts $text
  puts $::report $text
}

out "design [file tail $::env(ODB)] at the slow corner, placement parasitics"
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
out [format "setup wns %.1f ps, tns %.1f ps" $wns $tns]
set violating 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr violating
}
out "failing endpoints $violating"

# cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]]} { incr flops }
}
out [format "cells %d (scan flops %d, SLVT %.1f%%), cell area %.1f um2" $cells $flops [expr {100.0 * $slvt / $cells}] $area]

# worst paths, one per endpoint group
out "\nworst paths"
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  out [format "%8.1f  %s -> %s" [get_property $path slack] $start $end]
}
# worst paths between the top's own registers and macros
out "\nworst paths inside the top"
set internal [find_timing_paths -path_delay max -group_path_count 15 -endpoint_path_count 1 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins]]
foreach path $internal {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[string match u_slice* $start] || [string match u_slice* $end]} continue
  out [format "%8.1f  %s -> %s" [get_property $path slack] $start $end]
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] > [file rootname $::env(REPORT)].internal.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > [file rootname $::env(REPORT)].paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file rootname $::env(REPORT)].drv.txt
check_setup -verbose > [file rootname $::env(REPORT)].setup.txt
