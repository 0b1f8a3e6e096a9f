# fastroute.tcl lets the global router see M8, where it has no capacity, so the layers are set
# back to M7 before detailed routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
