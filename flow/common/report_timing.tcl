# CHECK_ODB names the placed database; the report goes beside the flow's own reports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_ODB)] 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set gates 0
set fast_vt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[string match *_SL $name]} {
    incr fast_vt
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set report $::env(REPORTS_DIR)/[file rootname [file tail $::env(CHECK_ODB)]]_timing.rpt
set stream [open $report w]
puts $stream [format "cells %d (flops %d, clock gates %d, SLVT %.1f%%), cell area %.1f um2, macros %.1f um2" \
  $cells $flops $gates [expr {100.0 * $fast_vt / $cells}] $cell_area $macro_area]
puts $stream [format "core %.2f x %.2f um, utilization %.1f%%" [expr {double([$core dx]) / $dbu}] \
  [expr {double([$core dy]) / $dbu}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $stream [format "%s: setup WNS %.1f ps, TNS %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
close $stream
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report

# inside the level
# Port paths above are budgets; these are the level's own register, clock gate and macro paths.
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == [$master getName]"]
    }
  }
}
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 1 >> $report
report_checks -path_delay max -scenes slow -to [get_pins -of_objects $macros -filter "direction == input"] \
  -group_path_count 2 -fields {fanout} -digits 1 >> $report
report_checks -path_delay max -scenes slow -from $macros -group_path_count 2 -fields {fanout} -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 >> $report
puts [exec head -4 $report]
