source $::env(FLOW_ROOT)/viperfish_wbm/strip.tcl

lassign [die_box] llx lly urx ury

# partitions stand 4.32 um above the die's lower edge, between the margins
set floor [expr { $lly + 4.32 }]
dict for { name slot } [strip_slots] {
  lassign $slot inst west east
  place_partition $inst $west $floor
}

# M5 inside each partition. The top reads abstracts whose M5 obstruction is
# only a ring at the outline, and blocks the rest here. Global routing takes
# a partition's own obstruction on M5 to block most of M6 above it as well,
# which left the top 4 of 9 M6 tracks a gcell over the partitions (run 51).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring [expr { round($::env(PARTITION_M5_RING) * $dbu) }]
set m5 [[ord::get_db_tech] findLayer M5]
dict for { name slot } [strip_slots] {
  set inst [lindex $slot 0]
  set outer {}
  foreach box [[$inst getMaster] getObstructions] {
    if { [[$box getTechLayer] getName] ne "M5" } {
      continue
    }
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $outer eq "" } {
      set outer $edges
    } else {
      lassign $outer x0 y0 x1 y1
      set outer [list [expr { min($x0, [lindex $edges 0]) }] [expr { min($y0, [lindex $edges 1]) }] \
        [expr { max($x1, [lindex $edges 2]) }] [expr { max($y1, [lindex $edges 3]) }]]
    }
  }
  if { $outer eq "" } {
    utl::error FLW 955 "top floorplan: $name has no M5 obstruction"
  }
  lassign $outer x0 y0 x1 y1
  lassign [$inst getLocation] x y
  odb::dbObstruction_create $block $m5 [expr { $x + $x0 + $ring }] [expr { $y + $y0 + $ring }] \
    [expr { $x + $x1 - $ring }] [expr { $y + $y1 - $ring }]
  utl::info FLW 956 [format "%s: M5 blocked inside a %.2f um ring" $name [expr { $ring / double($dbu) }]]
}

# top region: bitmap over the session table on the west edge, pins facing east
set bitmap [memories_of fakeram7_64x256]
set session [memories_of fakeram_256x64]
if { [llength $bitmap] != 1 || [llength $session] != 1 } {
  utl::error FLW 952 "top floorplan expects one fakeram7_64x256 and one fakeram_256x64"
}
place_memory [lindex $bitmap 0] [expr { $llx + 4.0 }] [expr { $floor + 130.18 - 46.8 }] MY
place_memory [lindex $session 0] [expr { $llx + 4.0 }] $floor MY

