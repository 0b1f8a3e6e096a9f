include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# global route
# post_global_route.tcl repairs slew once more after the stock step's repairs.
export POST_GLOBAL_ROUTE_TCL = $(TLR_FLOW)/tlr_slice/post_global_route.tcl
