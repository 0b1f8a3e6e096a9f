# units: ps and fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set clk_period 1250
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

# register-port clock
set reg_clk_period 10000
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode controls
# test_mode and scan_en select the mode at sign-off only. The flow leaves scan_en free
# so that shift paths are also repaired for setup and hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  # test mode holds the reset bypass and the scan multiplexers of its mode
  set_case_analysis $test_value [get_ports test_mode]
  # scan enable shifts in shift mode and captures otherwise
  set_case_analysis $test_value [get_ports scan_en]
} else {
  # test_mode is static in both modes, so the flow does not repair its paths
  set_false_path -from [get_ports test_mode]
}

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the mask-cache macros have a typical view only, so they get 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set reg_edge [at_mean_arrival reg_clk]

# budgets per interface, 40% of the period for the rest and for every port in shift
proc core_budget {functional} {
  global mode clk_period
  if {$mode eq "func"} {
    return $functional
  }
  return [expr {0.4 * $clk_period}]
}
set other_budget [expr {0.4 * $clk_period}]
set register_budget [expr {0.4 * $reg_clk_period}]

# axi read master
set axi_in [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*]}]
set axi_out [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_rready}]
set_input_delay {*}$core_edge -max [core_budget 560] $axi_in
set_input_delay {*}$core_edge -min 0 $axi_in
set_output_delay {*}$core_edge -max [core_budget 560] $axi_out
set_output_delay {*}$core_edge -min 0 $axi_out

# bin work
set bin_in [get_ports {bin_valid bin_data[*]}]
set bin_out [get_ports bin_ready]
set_input_delay {*}$core_edge -max [core_budget 500] $bin_in
set_input_delay {*}$core_edge -min 0 $bin_in
set_output_delay {*}$core_edge -max [core_budget 500] $bin_out
set_output_delay {*}$core_edge -min 0 $bin_out

# triangle outputs
set triangle_in [get_ports {tri0_ready tri1_ready tri2_ready tri3_ready}]
set triangle_out [get_ports {tri*_valid tri*_data[*]}]
set_input_delay {*}$core_edge -max [core_budget 625] $triangle_in
set_input_delay {*}$core_edge -min 0 $triangle_in
set_output_delay {*}$core_edge -max [core_budget 625] $triangle_out
set_output_delay {*}$core_edge -min 0 $triangle_out

# test
# Chains 0 to 19 shift on clk. Chain 20 stitches the register-port flops and shifts on reg_clk,
# so its ports are timed against reg_clk, with the same 40% budget.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set test_in [get_ports [concat {test_mode scan_en} $clk_scan_in]]
set test_out [get_ports $clk_scan_out]
set_input_delay {*}$core_edge -max $other_budget $test_in
set_input_delay {*}$core_edge -min 0 $test_in
set_output_delay {*}$core_edge -max $other_budget $test_out
set_output_delay {*}$core_edge -min 0 $test_out

set register_chain_in [get_ports {scan_in[20]}]
set register_chain_out [get_ports {scan_out[20]}]
set_input_delay {*}$reg_edge -max $register_budget $register_chain_in
set_input_delay {*}$reg_edge -min 0 $register_chain_in
set_output_delay {*}$reg_edge -max $register_budget $register_chain_out
set_output_delay {*}$reg_edge -min 0 $register_chain_out

# register port
# reg_rst_n is timed as an input of this interface, because its assertion reaches
# reg_ack through the synchronizer's clear and the port gate. That path gets the 2 ns
# that the 4 ns input and output budgets leave of the 10 ns period.
set register_in [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max $register_budget $register_in
set_input_delay {*}$reg_edge -min 0 $register_in
set_output_delay {*}$reg_edge -max $register_budget $register_out
set_output_delay {*}$reg_edge -min 0 $register_out

# core reset
# rst_n asserts asynchronously and carries no input delay. Every path from it is
# bounded to one core period instead: the clear of the reset synchronizer, the
# test-mode bypass and the reset fan-out registers.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n]

# rst_n also clears the core reset's synchronizer on reg_clk, and that clear reaches the
# enable of the register port's clock gate. It must arrive within one core period, because
# the core's registered reset can clear the read word from the second clk edge after the fall.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks reg_clk]

# the reset gates on bin_ready, m_axi_arvalid, m_axi_rready and tri*_valid must drop
# the handshake within the cycle in which rst_n falls, whatever its phase to clk
set reset_gated [get_ports {bin_ready m_axi_arvalid m_axi_rready tri*_valid}]
set_max_delay 1250 -from [get_ports rst_n] -to $reset_gated
if {$mode eq "shift"} {
  # in scan shift the handshake outputs carry no transfer, and one core period less
  # the 4 ns output budget of this mode is negative, so the gates are not timed from rst_n
  set_false_path -from [get_ports rst_n] -to $reset_gated
}

# register-port crossings
# the request passes a two-flop synchronizer and the address, write data and write
# flag are held for the whole handshake, so the crossing is bounded to one core
# period with the clock latencies ignored
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# the done flag passes a two-flop synchronizer, and the core's read word is held from
# before done until the next request and taken into the port register only once done
# is seen, bounded as in the other direction
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# synchronized and held signals have no hold relation into clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# nor into reg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
