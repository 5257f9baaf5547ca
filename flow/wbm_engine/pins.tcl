source $::env(FLOW_ROOT)/common/floorplan_util.tcl

lassign [die_box] llx lly urx ury
set band 44.0
set middle [expr { ($llx + $urx) / 2.0 }]

# slice ports enter the south band, where the ports and crossbar sit
pins_on left $lly $band lk0_* fl0_* lk1_* fl1_*
pins_on right $lly $band lk2_* fl2_* lk3_* fl3_*

# task port, configuration, reset and scan from the top region in the west
pins_on left [expr { $band + 2.0 }] $ury tp_* tev_* pf_* cfg_* rst_n scan_*

# hand-off and release to the south, clock from the trunk in the north
pins_on bottom [expr { $middle - 45.0 }] [expr { $middle + 45.0 }] ho_* rel_*
pins_on top [expr { $middle - 5.0 }] [expr { $middle + 5.0 }] clk
