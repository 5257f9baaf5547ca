source $::env(FLOW_ROOT)/common/port_flops.tcl
source $::env(FLOW_ROOT)/common/scan_stitch.tcl
