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

# a gap of 30 M4 tracks inside the stack: abutted, the read-data pin next to
# the lower memory's top edge kept one M4 spacing violation (run 48)
set gap 1.44
set middle [expr { ($lly + $ury) / 2.0 }]
set upper [expr { $middle + $gap / 2.0 }]
set lower [expr { $middle - $gap / 2.0 - $height }]

place_memory [lindex $memories 0] $llx $upper MY
place_memory [lindex $memories 1] [expr { $urx - $width }] $upper R0
place_memory [lindex $memories 2] [expr { $urx - $width }] $lower R0

# pin mouths
foreach inst $memories {
  pin_face_blockage $inst 5.0
}
