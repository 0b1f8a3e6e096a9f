# Hold endpoints that repair_timing leaves within its margin get one buffer each in front of the
# endpoint pin, round after round. On the top of top-build-3 the repair at global route found 1,750
# endpoints, brought their total from -3,171 ps to -449 ps in about 400 repairs, then stalled on a
# scan input that it cannot mend (u_read_arbiter/fill_data[2], its buffer undone each time) and
# went on adding buffers elsewhere without gain for over 1,500 repairs; neither -max_passes nor
# -max_iterations stopped it. So the repair is capped in buffers (grt_repair.tcl) and this mends
# what it leaves. Endpoints are read from report_checks; a line that does not parse stops the stage.

# endpoint pins whose worst hold slack is below margin (ps), at most limit of them
proc hold_endpoints_below {margin limit} {
  set file $::env(REPORTS_DIR)/hold_fix_endpoints.rpt
  report_checks -path_delay min -group_path_count $limit -endpoint_path_count 1 -slack_max $margin -format end > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  return [hold_endpoints_parse $text]
}

proc hold_endpoints_parse {text} {
  set pins {}
  set in_table 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" } continue
    if {[string match "min_delay/hold group *" $line]} { set in_table 0; continue }
    if {[string match "Endpoint*" $line]} { set in_table 1; continue }
    if {[string match "---*" $line]} continue
    if {!$in_table} continue
    if {[regexp {^(\S+)(\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\(\w+\))?$} $line -> pin cell required arrival slack]} {
      lappend pins [list $pin $slack]
    } else {
      error "hold_fix: unparsed line in report_checks: $line"
    }
  }
  return $pins
}

# An endpoint whose setup slack is below setup_guard (ps) is left alone and counted.
proc hold_fix {margin cell rounds setup_guard {limit 10000}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set left [hold_endpoints_below $margin $limit]
    set guarded 0
    foreach entry $left {
      if {[get_property [get_pins [lindex $entry 0]] slack_max] < $setup_guard} { incr guarded }
    }
    puts "hold fix round $round: [llength $left] endpoints below $margin ps, $guarded of them with setup slack below $setup_guard ps left alone"
    if {[llength $left] == $guarded} break
    foreach entry $left {
      lassign $entry name slack
      set pin [get_pins $name]
      if {[get_property $pin slack_max] < $setup_guard} continue
      set net [get_nets -of_objects $pin]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      incr total
      insert_buffer -buffer_cell $cell -net [get_name $net] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_fix_$total -net_name hold_fix_${total}_net
    }
    estimate_parasitics -global_routing
  }
  puts "hold fix: $total buffers"
  return $total
}
