source $::env(FLOW_ROOT)/common/floorplan_util.tcl

# two memories stack on the east edge and one sits on the west edge, all with
# their pins toward the middle column. The north band stays free for the
# ingress stage under tcp_, the south band for staging and bw_.
set memories [memories_of fakeram7_64x256]
if { [llength $memories] != 3 } {
  utl::error FLW 931 "slice floorplan expects three fakeram7_64x256, found [llength $memories]"
}
lassign [core_box] llx lly urx ury
set width 33.25
set height 46.8
set stack_bottom [expr { ($lly + $ury) / 2.0 - $height }]

place_memory [lindex $memories 0] $llx [expr { $stack_bottom + $height }] MY
place_memory [lindex $memories 1] [expr { $urx - $width }] [expr { $stack_bottom + $height }] R0
place_memory [lindex $memories 2] [expr { $urx - $width }] $stack_bottom R0

# pin mouths
foreach inst $memories {
  pin_face_blockage $inst 5.0
}
