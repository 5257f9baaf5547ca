set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 carries the cells' pin access and most short wires. With a flat 0.25 the
# slice's first detailed route left 29,736 violations after its first pass,
# most of them on M2 (run 28). Derating M2 further moves the longer wires to
# M4 and M5, which the partitions use little.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.05
