source $::env(FLOW_ROOT)/common/floorplan_util.tcl

lassign [die_box] llx lly urx ury
set third [expr { ($urx - $llx) / 3.0 }]
set west_third [expr { $llx + $third }]
set east_third [expr { $urx - $third }]

# north: lanes 0-7 west and 8-15 east of the control pins
pins_on top $llx $west_third {*}[bus_bits tcp_data 0 63] tcp_keep* tcp_valid tcp_ready
pins_on top $east_third $urx {*}[bus_bits tcp_data 64 127] tcp_conn* tcp_last
pins_on top $west_third $east_third clk rst_n scan_* cfg_* evt_*

# south: buffer writes at the outer thirds, engine interface in the middle
pins_on bottom $llx $west_third {*}[bus_bits bw_data 0 63] bw_valid bw_ready bw_strb*
pins_on bottom $east_third $urx {*}[bus_bits bw_data 64 127] bw_addr*
pins_on bottom $west_third $east_third lk_* fl_*
