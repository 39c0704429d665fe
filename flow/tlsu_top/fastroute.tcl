# ROUTING LAYERS
# Over the slices M6 and M7 carry only straight wires and the drops to the
# slice pins, so they keep back 10% of their tracks instead of the stock 25%.
# With 25% on every layer, global routing of flow-32 ended 14,264 tracks over,
# most of them on M7 where the near row's north edge meets the middle channel.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
