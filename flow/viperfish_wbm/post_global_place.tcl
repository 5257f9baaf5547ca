source $::env(FLOW_ROOT)/common/floorplan_util.tcl
source $::env(FLOW_ROOT)/common/port_flops.tcl

# the event queue takes events from every slice, and the placer let its
# holding registers follow their sources across the die, 370 um from the queue
# they feed in the same cycle. Its cells are drawn into the rows of the top
# region east of the bitmap and the first channel, in their placed order, so
# the long wires end on its arrival registers. Detailed placement legalizes
# them. A placement region there made the global placer diverge (GPL-0305).
# The chains are stitched after the move, so that no scan link runs back to
# where a queue flop was placed first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [die_box] llx lly urx ury
set west [expr { round(($llx + 4.0 + 33.25 + 2.0) * $dbu) }]
set east [expr { round(($llx + 4.0 + 54.0 + 12.0 - 1.0) * $dbu) }]

set queue {}
foreach inst [$block getInsts] {
  if { [string match u_event_queue/* [$inst getName]] } {
    lappend queue $inst
  }
}
if { [llength $queue] == 0 } {
  utl::error FLW 953 "event queue: no instance of u_event_queue"
}

set low ""
set high ""
foreach inst $queue {
  lassign [$inst getLocation] x y
  if { $low eq "" || $x < $low } { set low $x }
  if { $high eq "" || $x > $high } { set high $x }
}
set span [expr { max(1, $high - $low) }]
foreach inst $queue {
  lassign [$inst getLocation] x y
  set x [expr { $west + round(double($x - $low) * ($east - $west) / $span) }]
  $inst setLocation $x $y
}
utl::info FLW 954 [format "event queue: %d cells from x %.1f-%.1f um drawn into %.1f-%.1f um" \
  [llength $queue] [expr { $low / double($dbu) }] [expr { $high / double($dbu) }] \
  [expr { $west / double($dbu) }] [expr { $east / double($dbu) }]]

source $::env(FLOW_ROOT)/common/scan_stitch.tcl
