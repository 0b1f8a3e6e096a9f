source [file join [file dirname [info script]] flat_design.tcl]

# unconstrained endpoints
set unconstrained 0
set unconstrained_kinds {}
foreach warning [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach object [lrange $warning 1 end] {
    if {[catch {get_full_name $object} name]} {
      set name $object
    }
    if {[incr unconstrained] <= 20} {
      puts "unconstrained: $name"
    }
    dict incr unconstrained_kinds [expr {[string first / $name] < 0 ? "port" : [regsub {.*/} $name {}]}]
  }
}

# groups of paths by the level of start and end
set top_cells [get_cells * -filter "ref_name != tlr_slice"]
set top_start [concat $top_cells [all_inputs -no_clocks]]
set top_end [concat $top_cells [all_outputs]]
set slice_cells {}
foreach slice $slice_names {
  lappend groups "inside $slice" [get_cells $slice/*] [get_cells $slice/*]
  lappend slice_cells {*}[get_cells $slice/*]
}
lappend groups "top to slices" $top_start $slice_cells
lappend groups "slices to top" $slice_cells $top_end
lappend groups "inside top" $top_start $top_end

set paths_report $report_dir/paths.rpt
close [open $paths_report w]
set table {}
foreach {name from to} $groups {
  set row [list $name]
  foreach delay {max min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
    }
    set worst [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $worst]} {
      set slack [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]]
      set endpoint [get_full_name [[lindex $worst 0] pin]]
    } else {
      set slack "none"
      set endpoint "-"
    }
    lappend row $slack [format %.1f $total] [llength $ends] $endpoint
    report_checks -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 >> $paths_report
  }
  lappend table $row
}

# summary
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary $report_dir/summary.txt
set stream [open $summary w]
foreach channel [list stdout $stream] {
  puts $channel "flat timing, mode $mode, corner $corner, [expr {$propagated ? "propagated" : "ideal"}] clocks,\
[expr {[llength $spefs] ? "parasitics of both levels" : "no parasitics"}]"
  puts $channel [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; unconstrained endpoints %d" \
    $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained]
  if {$unconstrained} {
    puts $channel "unconstrained endpoints by pin: $unconstrained_kinds"
  }
  puts $channel [format "%-16s %9s %10s %6s  %9s %10s %6s  %s" group setup_wns setup_tns fails hold_wns hold_tns fails \
    "worst setup endpoint"]
  foreach row $table {
    lassign $row name setup_slack setup_total setup_count setup_end hold_slack hold_total hold_count hold_end
    puts $channel [format "%-16s %9s %10s %6d  %9s %10s %6d  %s" $name $setup_slack $setup_total $setup_count \
      $hold_slack $hold_total $hold_count $setup_end]
  }
}
close $stream

set failures {}
if {$setup_wns < 0} {
  lappend failures "negative setup slack"
}
if {$hold_wns < 0} {
  lappend failures "negative hold slack"
}
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS"
