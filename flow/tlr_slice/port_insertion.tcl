# usage: make slice-insertion
#
# Mean clock arrival at the routed slice's port registers at SS, on its extracted wires, without
# derates: the slice insertion that the top's clock tree allows for (TOP_SLICE_INSERTION in
# flow/tlr_top/top.mk). A port register is reached from a data port through buffers and inverters
# only; clk, the test controls and the scan ports are left out.
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 210 "no parasitics: $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]
unset_timing_derate

proc port_registers {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    set cell [$pin instance]
    set view [$cell liberty_cell]
    if {$view eq "NULL"} continue
    if {[get_property $view is_buffer] || [get_property $view is_inverter]} {
      set other [get_pins -of_objects $cell -filter "direction == [expr {$direction eq "input" ? "output" : "input"}]"]
      lappend found {*}[port_registers [get_nets -of_objects $other] $direction]
    } else {
      lappend found {*}[lmap clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] { get_full_name $clock_pin }]
    }
  }
  return $found
}

set block [ord::get_db_block]
set sinks {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk|test_mode|scan_en|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} $name]} continue
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} continue
  foreach clock_pin [port_registers [get_nets [$net getName]] $direction] {
    dict set sinks $clock_pin 1
  }
}
# arrivals are read once timing has been updated
report_worst_slack -max
set arrivals [lmap clock_pin [dict keys $sinks] { get_property [get_pins $clock_pin] arrival_max_rise }]
set count [llength $arrivals]
if {$count == 0} {
  utl::error FLW 211 "no port registers found"
}
set text [format "port registers %d, clock arrival at SS without derates (ps): mean %.1f min %.1f max %.1f" \
  $count [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals]]
puts $text
set stream [open $::env(REPORTS_DIR)/6_final_port_insertion.rpt w]
puts $stream $text
close $stream
