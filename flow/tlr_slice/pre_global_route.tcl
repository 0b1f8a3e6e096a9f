# The floorplan stage gives the clock nets M4 and up (the platform's fastroute.tcl), but that
# setting is not kept in the database, so the global route of slice-build-7 put the clock nets on
# M2 and M3 as well (about 31,000 of their 54,000 guides), whose resistance the tree's estimates
# (M5) do not assume: one gate copy's net detoured over M2 and M3 and reached 204 ps of slew at SS.
# The clock layers are set again in the global route's own session.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
