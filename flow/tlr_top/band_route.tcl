# usage: openroad -exit band_route.tcl with ODB, REPORT_DIR and the flow's routing settings in the environment

read_db $::env(ODB)
source $::env(TLR_ROOT)/flow/tlr_top/fastroute.tcl
set guides $::env(REPORT_DIR)/band_route.guides
global_route -congestion_report_file $::env(REPORT_DIR)/band_route_congestion.rpt -allow_congestion -verbose
write_guides $guides

set band_guides $guides
set band_report $::env(REPORT_DIR)/band_route.txt
source $::env(TLR_ROOT)/flow/tlr_top/band_use.tcl
