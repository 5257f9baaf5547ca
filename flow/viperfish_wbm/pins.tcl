source $::env(FLOW_ROOT)/viperfish_wbm/strip.tcl

lassign [die_box] llx lly urx ury

# each port's stream above and its buffer writes below its own slice
foreach k {0 1 2 3} {
  lassign [slot_span u_slice$k] west east
  pins_on top $west $east tcp${k}_*
  pins_on bottom $west $east bw${k}_*
}

# commands and R2Ts at the north-west end, over the top region
lassign [slot_span u_slice0] slice_west slice_east
pins_on top $llx $slice_west cmd_* r2t_*

# hand-off and release under the engine, the clock above it
lassign [slot_span u_engine] west east
pins_on bottom $west $east ho_* rel_*
set middle [expr { ($west + $east) / 2.0 }]
pins_on top [expr { $middle - 5.0 }] [expr { $middle + 5.0 }] clk

# APB, resets and scan from the west
pins_on left $lly $ury apb_* rst_n scan_*
