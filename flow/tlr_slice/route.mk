include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# clock_tree.tcl builds the whole tree and leaves the tree builder nothing to do; clock_balance.tcl
# trims it, taps the SRAM clock pins and ends with the timing repair that the stock step skips.
export PRE_CTS_TCL = $(TLR_FLOW)/tlr_slice/clock_tree.tcl
export POST_CTS_TCL = $(TLR_FLOW)/tlr_slice/clock_balance.tcl

# hold repair
# Most hold paths are scan shifts between neighbouring registers (clock-to-QN straight into SI). A
# 6 ps margin covers the change from estimated to extracted wires; 15 ps flagged 5,648 of them and
# ran the repair out of buffers.
export HOLD_SLACK_MARGIN = 6

# setup repair
# slice-build-4 met setup at global route without margin and missed it by 9 ps once extracted.
export SETUP_SLACK_MARGIN = 10

# views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# routing
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS = 1
