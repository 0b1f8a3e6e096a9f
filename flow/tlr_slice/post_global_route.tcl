# The stock step repairs slew before its hold repair and the reroute after it, and on the slice of
# slice-build-6 it left 64 pins over 320 ps on its own global-route estimates (408 once extracted,
# up to 589 ps), most of them behind a few long nets whose slew carries through the buffers after
# them; one more repair_design on the same database removed all 64 with 6 buffers. It runs here,
# last, against a target SLICE_GRT_SLEW_MARGIN percent below the limit, since the scan enable nets
# to the gate copies read up to 1.8 times their estimate once routed.
estimate_parasitics -global_routing
puts "slew violations before the last repair: [sta::max_slew_violation_count]"
global_route -start_incremental
repair_design -slew_margin $::env(SLICE_GRT_SLEW_MARGIN) -cap_margin 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
puts "slew violations after the last repair: [sta::max_slew_violation_count]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
