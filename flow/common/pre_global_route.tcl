set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 carries the cell pins' access and most short wires, M5 the clock and the
# long vertical runs over the memories. With 0.5, 0.35, 0.25 and 0.15 the
# router still overflowed after seven rounds of 30 iterations on the slice,
# so no layer is derated beyond the platform's flat 0.25, with which the
# first slice placement had routed clean.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.1
