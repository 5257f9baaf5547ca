source $::env(FLOW_ROOT)/common/floorplan_util.tcl

lassign [die_box] llx lly urx ury
set band $::env(PORT_BAND)
set middle [expr { ($llx + $urx) / 2.0 }]

# every side port enters the corridor under the memories, where the ports,
# crossbar and control sit. Above it the memories leave no horizontal track.
# the task port comes from the top region in the west.
pins_on left $lly $band lk0_* fl0_* lk1_* fl1_* tp_*
pins_on right $lly $band lk2_* fl2_* lk3_* fl3_*

# the left edge's corridor has no slot left for events, freed pages,
# configuration, reset and scan, so they enter from the south at the west end
pins_on bottom $llx [expr { $middle - 50.0 }] tev_* pf_* cfg_* rst_n scan_*

# hand-off and release to the south, clock from the trunk in the north
pins_on bottom [expr { $middle - 45.0 }] [expr { $middle + 45.0 }] ho_* rel_*
pins_on top [expr { $middle - 5.0 }] [expr { $middle + 5.0 }] clk
