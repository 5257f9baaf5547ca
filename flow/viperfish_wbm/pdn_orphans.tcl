set block [ord::get_db_block]
set bin [expr { 5 * [$block getDbUnitsPerMicron] }]

# Where a pair of mesh straps meets the core's edge, pdngen trims them to
# slivers of 0.1 to 0.2 um. Over u_slice2 a VDD and a VSS sliver ended 60 nm
# apart on M8 (M8.S.5, run 99), so an M8 or M9 strap narrower than 1 um is
# removed, with the vias that land on it alone, where a strap of the other
# supply on its layer comes within 0.5 um of it, nearer than the mesh's own
# spacing of 0.9 and 1.1 um. The other slivers stay, since
# the VSS sliver along the north edge fed the margin's rows, and without it
# the drop on VSS rose from 2.61% to 2.97% (run 102).
set sliver_width [expr { round(1.0 * [$block getDbUnitsPerMicron]) }]
set sliver_clearance [expr { round(0.5 * [$block getDbUnitsPerMicron]) }]
set mesh {}
foreach net_name { VDD VSS } {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ni { M8 M9 } } {
        continue
      }
      dict lappend mesh $net_name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc near_other_supply { mesh net_name layer x0 y0 x1 y1 clearance } {
  set other [expr { $net_name eq "VDD" ? "VSS" : "VDD" }]
  if { ![dict exists $mesh $other] } {
    return 0
  }
  foreach shape [dict get $mesh $other] {
    lassign $shape other_layer ox0 oy0 ox1 oy1
    if { $other_layer eq $layer && $ox0 <= $x1 + $clearance && $ox1 >= $x0 - $clearance
         && $oy0 <= $y1 + $clearance && $oy1 >= $y0 - $clearance } {
      return 1
    }
  }
  return 0
}

set slivers 0
set slivers_kept 0
set sliver_vias 0
foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  set thin {}
  set kept {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ni { M8 M9 } } {
        continue
      }
      set width [expr { min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) }]
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [$box getWireShapeType] eq "STRIPE" && $width < $sliver_width
           && [near_other_supply $mesh $net_name {*}$shape $sliver_clearance] } {
        lappend thin $shape
        odb::dbSBox_destroy $box
        incr slivers
      } else {
        if { [$box getWireShapeType] eq "STRIPE" && $width < $sliver_width } {
          incr slivers_kept
        }
        lappend kept $shape
      }
    }
  }
  if { [llength $thin] == 0 } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
      set lost 0
      foreach via_layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        set on_thin 0
        set on_kept 0
        foreach { list flag } { thin on_thin kept on_kept } {
          foreach shape [set $list] {
            lassign $shape layer x0 y0 x1 y1
            if { $layer eq $via_layer && $x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin] } {
              set $flag 1
              break
            }
          }
        }
        if { $on_thin && !$on_kept } {
          set lost 1
        }
      }
      if { $lost } {
        odb::dbSBox_destroy $box
        incr sliver_vias
      }
    }
  }
}
utl::info FLW 964 "pdn orphans: $slivers mesh slivers and $sliver_vias vias on them removed, $slivers_kept slivers kept"

# pdngen pads each via stack with DRCFILL shapes on the layers between its
# vias. Where pdn_margin.tcl takes a stack's vias out beside a partition pin,
# those pads are left on their own, and sign-off's grid check finds the
# supply nets in pieces (run 99: 511 shapes on VDD and 565 on VSS). A pad
# that no via of its net reaches on its own layer is therefore removed.
set orphans 0
foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  set landings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        for { set column [expr { [$box xMin] / $bin }] } { $column <= [$box xMax] / $bin } { incr column } {
          dict lappend landings [$layer getName],$column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] ne "DRCFILL" } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set reached 0
      for { set column [expr { [$box xMin] / $bin }] } { !$reached && $column <= [$box xMax] / $bin } { incr column } {
        if { ![dict exists $landings $layer,$column] } {
          continue
        }
        foreach landing [dict get $landings $layer,$column] {
          lassign $landing x0 y0 x1 y1
          if { $x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin] } {
            set reached 1
            break
          }
        }
      }
      if { !$reached } {
        odb::dbSBox_destroy $box
        incr orphans
      }
    }
  }
}
utl::info FLW 962 "pdn orphans: $orphans via pads without a via removed"

# islands of vias and pads in the margins that reach neither a rail nor a
# strap, where a stack lost a via in its middle
set south_edge ""
set north_edge ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set outline [$inst getBBox]
    if { $south_edge eq "" || [$outline yMin] < $south_edge } {
      set south_edge [$outline yMin]
    }
    if { $north_edge eq "" || [$outline yMax] > $north_edge } {
      set north_edge [$outline yMax]
    }
  }
}
set islands 0
foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  set shapes {}
  set loose {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      set inside [expr { [$box yMax] <= $south_edge || [$box yMin] >= $north_edge }]
      set anchored [expr { !$inside || (![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN}) }]
      if { !$anchored } {
        dict set loose $box $layers
      }
      foreach layer $layers {
        for { set column [expr { [$box xMin] / $bin }] } { $column <= [$box xMax] / $bin } { incr column } {
          dict lappend shapes $layer,$column [list $box $anchored [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set reached {}
  set changed 1
  while { $changed } {
    set changed 0
    dict for { box layers } $loose {
      if { [dict exists $reached $box] } {
        continue
      }
      set found 0
      foreach layer $layers {
        for { set column [expr { [$box xMin] / $bin }] } { !$found && $column <= [$box xMax] / $bin } { incr column } {
          if { ![dict exists $shapes $layer,$column] } {
            continue
          }
          foreach shape [dict get $shapes $layer,$column] {
            lassign $shape other anchored x0 y0 x1 y1
            if { $other eq $box || !($anchored || [dict exists $reached $other]) } {
              continue
            }
            if { $x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin] } {
              set found 1
              break
            }
          }
        }
      }
      if { $found } {
        dict set reached $box 1
        set changed 1
      }
    }
  }
  dict for { box layers } $loose {
    if { ![dict exists $reached $box] } {
      odb::dbSBox_destroy $box
      incr islands
    }
  }
}
utl::info FLW 963 "pdn orphans: $islands shapes of islands in the margins removed"

