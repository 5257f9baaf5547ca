# The partitions' north and south pins are M5 stubs at their edges, and the
# router reaches each one on M5 from the margin. A top M5 strap in the margin
# at a pin's x leaves that pin no access (137 pins in run 86), so the strap's
# segment in the margin and its vias from M2 up are taken out there. The
# margin's rails keep the straps on either side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep [expr { round(0.25 * $dbu) }]

# x windows of the north and south pins, per margin
set windows { south {} north {} }
set south_edge ""
set north_edge ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni { wbm_slice wbm_engine } } {
    continue
  }
  set outline [$inst getBBox]
  if { $south_edge eq "" || [$outline yMin] < $south_edge } {
    set south_edge [$outline yMin]
  }
  if { $north_edge eq "" || [$outline yMax] > $north_edge } {
    set north_edge [$outline yMax]
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin yMin] <= [$outline yMin] } {
      dict lappend windows south [list [expr { [$pin xMin] - $keep }] [expr { [$pin xMax] + $keep }]]
    } elseif { [$pin yMax] >= [$outline yMax] } {
      dict lappend windows north [list [expr { [$pin xMin] - $keep }] [expr { [$pin xMax] + $keep }]]
    }
  }
}
if { $south_edge eq "" } {
  utl::error FLW 960 "pdn margin: no partition found"
}

proc in_window { windows x0 x1 } {
  foreach window $windows {
    if { $x1 > [lindex $window 0] && $x0 < [lindex $window 1] } {
      return 1
    }
  }
  return 0
}

# M5 straps and the vias of cut layers V2 to V7 in either margin
set removed 0
foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box yMax] <= $south_edge } {
        set margin south
      } elseif { [$box yMin] >= $north_edge } {
        set margin north
      } else {
        continue
      }
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        if { $bottom < 2 || $top > 7 } {
          continue
        }
      } elseif { [[$box getTechLayer] getName] ne "M5" } {
        continue
      }
      if { [in_window [dict get $windows $margin] [$box xMin] [$box xMax]] } {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 961 "pdn margin: $removed strap and via shapes taken out beside partition pins"

source [file dirname [info script]]/pdn_orphans.tcl
