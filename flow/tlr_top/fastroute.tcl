foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The global router also closes the layer above a macro's topmost obstruction when that
# layer is its top routing layer, which would shut M7 over the slices (obstructed up to
# M6). It routes up to M8 instead, where the adjustment leaves no capacity.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_routing_layers -clock M4-M8
