source $::env(FLOW_ROOT)/common/floorplan_util.tcl

# every memory hangs from the north edge, so the south band below them is one
# corridor for the east-west wiring of the ports and crossbar. The memories
# stop M1 to M4, and M5 runs north-south, so a column of a 256x128 over a
# 256x64 (126 of the core's 128 um) leaves no horizontal track past it.
#
# west to east: the page-map and fill pairs of banks 0 and 1, the context
# memories of banks 0 and 1 stacked, the context memories of banks 2 and 3
# stacked, then the pairs of banks 2 and 3. Each pair and the two stacks face
# each other across a channel and stand back to back with their neighbours,
# and the outer columns stand on the core's edges.
set wide [memories_of fakeram_256x128]
set narrow [memories_of fakeram_256x64]

proc bank_of { inst } {
  if { ![regexp {[0-9]+} [$inst getName] bank] } {
    utl::error FLW 941 "engine floorplan: no bank number in [$inst getName]"
  }
  return [scan $bank %d]
}

set pairs {}
set contexts {}
foreach inst $wide {
  dict lappend pairs [bank_of $inst] $inst
}
foreach inst $narrow {
  dict set contexts [bank_of $inst] $inst
}
if { [lsort -integer [dict keys $pairs]] ne {0 1 2 3} || [lsort -integer [dict keys $contexts]] ne {0 1 2 3} } {
  utl::error FLW 942 "engine floorplan expects four banks, found [dict keys $pairs] and [dict keys $contexts]"
}
dict for { bank pair } $pairs {
  if { [llength $pair] != 2 } {
    utl::error FLW 943 "engine floorplan: bank $bank holds [llength $pair] 256x128"
  }
}

lassign [core_box] llx lly urx ury
set width 16.72
set channel [expr { ($urx - $llx - 10 * $width) / 5.0 - 0.12 }]
set x $llx

# a column facing east, then one facing west across the channel. Each column
# starts on the placement site at or after the previous one's right edge, so
# that neighbours standing back to back never overlap.
proc next_site { x } {
  return [expr { ceil($x / 0.054 - 1e-6) * 0.054 }]
}

# a gap of 30 M4 tracks inside a stack: abutted, the read-data pin next to the
# lower memory's top edge kept one M4 spacing violation in each stack (run 49)
set gap 1.44

proc column { insts orient } {
  global x lly ury gap
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set top $ury
  set right $x
  foreach inst $insts {
    set top [expr { $top - [[$inst getMaster] getHeight] / double($dbu) }]
    if { $top < $lly } {
      utl::error FLW 944 "engine floorplan: column of [llength $insts] memories leaves the core at [$inst getName]"
    }
    place_memory $inst [next_site $x] $top $orient
    set right [expr { max($right, [[$inst getBBox] xMax] / double($dbu)) }]
    set top [expr { [[$inst getBBox] yMin] / double($dbu) - $gap }]
  }
  set x $right
}

proc facing_pair { west_insts east_insts } {
  global x channel
  column $west_insts MY
  set x [expr { $x + $channel }]
  column $east_insts R0
}

foreach bank {0 1} {
  facing_pair [lindex [dict get $pairs $bank] 0] [lindex [dict get $pairs $bank] 1]
}
facing_pair [list [dict get $contexts 0] [dict get $contexts 1]] [list [dict get $contexts 2] [dict get $contexts 3]]
foreach bank {2 3} {
  facing_pair [lindex [dict get $pairs $bank] 0] [lindex [dict get $pairs $bank] 1]
}
