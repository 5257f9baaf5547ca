set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_ROOT)/common/wire_length.tcl

# M2 carries the cells' pin access and most short wires. With a flat 0.25 the
# slice's first detailed route left 29,736 violations after its first pass,
# most of them on M2 (run 28), so the slice derates M2 further and moves the
# longer wires to M4 and M5. The engine's horizontal wires all pass through
# the band south of its memories, where M4 then overflowed, so it keeps the
# lighter set (level config.mk).
foreach { layer adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a level may hold its hold repair back at global route, where every hold
# move is rerouted at once; the routed ECO step repairs hold instead
if { [info exists ::env(GRT_HOLD_SLACK_MARGIN)] } {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}

# the flow legalizes the repair after global routing with the placer's stock
# reach (27 um). At the top, the repair's buffers on the long wires stand over
# the partitions, far from the nearest channel, and 204 of them failed to
# legalize (run 56), so that step takes the reach that the level gives.
if { [info exists ::env(GRT_DETAIL_PLACEMENT_ARGS)] && [info commands detailed_placement_stock] eq "" } {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement { args } {
    detailed_placement_stock {*}$::env(GRT_DETAIL_PLACEMENT_ARGS) {*}$args
  }
}

# After the repair at the top, the incremental route of the moved nets spent
# 42 minutes on five gcells at the slices' east edges, where their M5 ring
# and the stacks onto their last strap pair leave 3 horizontal tracks, and
# then stopped the run with GRT-0232 (run 60). A level with
# GRT_INCREMENTAL_ALLOW_CONGESTION leaves such gcells to the detailed router,
# and the congestion report of each incremental route still lists them.
if { [info exists ::env(GRT_INCREMENTAL_ALLOW_CONGESTION)] && $::env(GRT_INCREMENTAL_ALLOW_CONGESTION)
     && [info commands global_route_stock] eq "" } {
  rename global_route global_route_stock
  proc global_route { args } {
    if { "-end_incremental" in $args } {
      lappend args -allow_congestion
    }
    global_route_stock {*}$args
  }
}
