# units: ps and fF
# Read after tlr_top.sdc in scan shift only.
#
# Scan chain 20 stitches the register-port flops, which run on reg_clk, so its
# ports shift on reg_clk. Timing them against clk, as the test section of
# tlr_top.sdc does for the other chains, puts them under the one-period bound of
# the clk to reg_clk crossing. They are timed against reg_clk instead, with the
# 40% budget of every test port; each delay here replaces the clk one of that port.

source /opt/signoff/sdc.tcl
set shift_reg_edge [at_mean_arrival reg_clk]
set shift_reg_budget [expr {0.4 * 10000}]

set register_chain_in [get_ports {scan_in[20]}]
set register_chain_out [get_ports {scan_out[20]}]
set_input_delay {*}$shift_reg_edge -max $shift_reg_budget $register_chain_in
set_input_delay {*}$shift_reg_edge -min 0 $register_chain_in
set_output_delay {*}$shift_reg_edge -max $shift_reg_budget $register_chain_out
set_output_delay {*}$shift_reg_edge -min 0 $register_chain_out
