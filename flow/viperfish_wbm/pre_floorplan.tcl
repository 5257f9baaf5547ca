source $::env(FLOW_ROOT)/common/scan_swap.tcl
source $::env(FLOW_ROOT)/viperfish_wbm/clock_model.tcl
