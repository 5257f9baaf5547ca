source $::env(FLOW_ROOT)/common/floorplan_util.tcl

# four bank columns from west to east. In each, the page-map and fill memories
# hang from the north edge with their pins facing each other across the bank
# logic, and the context memory sits in the south band under the west one,
# facing the same logic. Neighbouring columns stand back to back.
set wide [memories_of fakeram_256x128]
set narrow [memories_of fakeram_256x64]

proc bank_of { inst } {
  if { ![regexp {[0-9]+} [$inst getName] bank] } {
    utl::error FLW 941 "engine floorplan: no bank number in [$inst getName]"
  }
  return [scan $bank %d]
}

set banks {}
foreach inst [concat $wide $narrow] {
  dict lappend banks [bank_of $inst] $inst
}
if { [dict size $banks] != 4 } {
  utl::error FLW 942 "engine floorplan expects four banks, found [dict keys $banks]"
}

lassign [core_box] llx lly urx ury
set width 16.72
set logic 18.0
set back 4.0
set column [expr { 2 * $width + $logic + $back }]
set edge [expr { ($urx - $llx - 4 * $column + $back) / 2.0 }]

set index 0
foreach bank [lsort -integer [dict keys $banks]] {
  set pair {}
  set context {}
  foreach inst [dict get $banks $bank] {
    if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
      lappend pair $inst
    } else {
      lappend context $inst
    }
  }
  if { [llength $pair] != 2 || [llength $context] != 1 } {
    utl::error FLW 943 "engine floorplan: bank $bank holds [llength $pair] 256x128 and [llength $context] 256x64"
  }
  set west [expr { $llx + $edge + $index * $column }]
  set east [expr { $west + $width + $logic }]
  place_memory [lindex $pair 0] $west [expr { $ury - 84.0 }] MY
  place_memory [lindex $pair 1] $east [expr { $ury - 84.0 }] R0
  place_memory [lindex $context 0] $west $lly MY
  incr index
}
