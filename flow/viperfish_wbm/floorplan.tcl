source $::env(FLOW_ROOT)/viperfish_wbm/strip.tcl

lassign [die_box] llx lly urx ury
lassign [core_box] core_llx core_lly core_urx core_ury

# partitions stand on the core's lower edge, 4.32 um from the die's
dict for { name slot } [strip_slots] {
  lassign $slot inst west east
  place_partition $inst $west $core_lly
}

# top region: bitmap over the session table on the west edge, pins facing east
set bitmap [memories_of fakeram7_64x256]
set session [memories_of fakeram_256x64]
if { [llength $bitmap] != 1 || [llength $session] != 1 } {
  utl::error FLW 952 "top floorplan expects one fakeram7_64x256 and one fakeram_256x64"
}
place_memory [lindex $bitmap 0] [expr { $llx + 4.0 }] [expr { $core_ury - 46.8 }] MY
place_memory [lindex $session 0] [expr { $llx + 4.0 }] $core_lly MY

