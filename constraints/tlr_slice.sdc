# times in ps, loads in fF (asap7 Liberty units)
source /opt/signoff/sdc.tcl

# mode
# The flow reads this file without SIGNOFF_MODE and gets the functional clock with test_mode and scan_en left
# free, so that shift paths are timed and get hold repair alongside the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "tlr_slice.sdc: unknown mode $mode"
}

# clk
set period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
if {$mode eq "func"} {
  # functional mode: scan multiplexers select D and the clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode: every scan flop takes SI and every clock gate is held open
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# port electrical
# Abstract views are written with SDC_VIEWS=1: write_timing_model would otherwise fold the clock port's
# driving cell into every arc of the slice's Liberty view.
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram and fakeregfile views are typical only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]

# port budgets
set outside [at_mean_arrival clk]
set test_budget [expr {0.4 * $period}]

set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# top register to slice register through band wire
set top_inputs [get_ports {rst_n asg_valid asg_bin[*] asg_group[*] mreq_credit req_credit rsp_valid rsp_tag[*] rsp_error rsp_data[*] msk_valid msk_error msk_data[*]}]
set top_outputs [get_ports {asg_credit done done_group[*] mreq_valid mreq_kind mreq_index[*] mreq_group[*] req_valid req_kind[*] req_offset[*] req_group[*] req_tag[*]}]

# triangle output through the top to the block port
set triangle_inputs [get_ports tri_ready]
set triangle_outputs [get_ports {tri_valid tri_data[*]}]

if {$mode eq "shift"} {
  # Functional ports carry nothing during shift, so every port gets the scan ports' 40% of the period.
  set_input_delay {*}$outside -max $test_budget [concat $top_inputs $triangle_inputs $test_inputs]
  set_input_delay {*}$outside -min 30 [concat $top_inputs $triangle_inputs $test_inputs]
  set_output_delay {*}$outside -max $test_budget [concat $top_outputs $triangle_outputs $test_outputs]
  set_output_delay {*}$outside -min -30 [concat $top_outputs $triangle_outputs $test_outputs]
} else {
  set_input_delay {*}$outside -max 1000 $top_inputs
  set_input_delay {*}$outside -min 30 $top_inputs
  set_output_delay {*}$outside -max 1000 $top_outputs
  set_output_delay {*}$outside -min -30 $top_outputs

  set_input_delay {*}$outside -max 725 $triangle_inputs
  set_input_delay {*}$outside -min 30 $triangle_inputs
  set_output_delay {*}$outside -max 725 $triangle_outputs
  set_output_delay {*}$outside -min -30 $triangle_outputs

  set_input_delay {*}$outside -max $test_budget $test_inputs
  set_input_delay {*}$outside -min 30 $test_inputs
  set_output_delay {*}$outside -max $test_budget $test_outputs
  set_output_delay {*}$outside -min -30 $test_outputs
}
