# the partitions leave the top only M6 and M7 over them, where its long nets
# run, so the placement steps estimate signal wires with those layers'
# resistance (12 ohm/um) rather than the platform's average of the lower
# layers (32 ohm/um). The flow loads the platform's values in every step.
set_wire_rc -signal -layers {M6 M7}

source $::env(FLOW_ROOT)/common/wire_length.tcl
