source $::env(FLOW_ROOT)/common/floorplan_util.tcl

# the top region takes the west end, then the partitions follow from west to
# east in the order of the strip, each R0, with 12 um channels between them.
# Pin placement runs before macro placement, so both read the slots from here.
proc strip_slots { } {
  set margin 4.0
  set region 54.0
  set channel 12.0
  set slices [memories_of wbm_slice]
  set engines [memories_of wbm_engine]
  if { [llength $slices] != 4 || [llength $engines] != 1 } {
    utl::error FLW 951 "top floorplan expects four wbm_slice and one wbm_engine"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [die_box] llx lly urx ury
  set x [expr { $llx + $margin + $region + $channel }]
  set slots {}
  foreach inst [concat [lrange $slices 0 1] $engines [lrange $slices 2 3]] {
    set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
    dict set slots [$inst getName] [list $inst $x [expr { $x + $width }]]
    set x [expr { $x + $width + $channel }]
  }
  return $slots
}

proc slot_span { name } {
  lassign [dict get [strip_slots] $name] inst west east
  return [list $west $east]
}
