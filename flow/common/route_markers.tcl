# each marker as {kind {net ...} {x0 y0 x1 y1} layer}, in um
proc route_repair_markers { report } {
  if { ![file readable $report] } {
    utl::error FLW 970 "route repair: no detailed-route report $report"
  }
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set markers {}
  set kind ""
  set nets {}
  foreach line $lines {
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    set number {(-?[0-9.]+)}
    if { [regexp {^violation type: (.*)$} $line -> kind] } {
      set nets {}
    } elseif { [regexp {^srcs: (.*)$} $line -> sources] } {
      # split on blanks, not as a Tcl list, which would drop the escapes of
      # bracketed net names (u_port0/fill_in\[2\])
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend nets $name
        }
      }
    } elseif { [regexp "^bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)$" $line \
                  -> x0 y0 x1 y1 layer] } {
      lappend markers [list $kind $nets [list $x0 $y0 $x1 $y1] $layer]
    } elseif { ![regexp {^(congestion information|cost information|comment):} $line] } {
      utl::error FLW 972 "route repair: unparsed line in $report: $line"
    }
  }
  return $markers
}

proc route_repair_supply { net } {
  return [expr { [$net isSpecial] || [$net getSigType] in {POWER GROUND} }]
}

# signal nets of the markers to route again, and the cells beside supply
# markers with the shift that moves each away from its marker, as two dicts
proc route_markers_plan { markers halo step } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # signal nets to route again, and cells beside supply markers
  set nets {}
  set moves {}
  foreach marker $markers {
    lassign $marker kind names box layer
    utl::info FLW 971 "route repair: $kind on $layer at $box between $names"
    set signals {}
    set supply 0
    foreach name $names {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        utl::error FLW 974 "route repair: no net $name"
      }
      if { [route_repair_supply $net] } {
        set supply 1
      } else {
        lappend signals $net
        dict set nets $name $net
      }
    }
    if { !$supply } {
      continue
    }
    lassign $box x0 y0 x1 y1
    set centre [expr { ($x0 + $x1) / 2.0 }]
    foreach net $signals {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED} } {
          continue
        }
        set cell [$inst getBBox]
        set dx [expr { max(0.0, max($x0 - [$cell xMax] / double($dbu), [$cell xMin] / double($dbu) - $x1)) }]
        set dy [expr { max(0.0, max($y0 - [$cell yMax] / double($dbu), [$cell yMin] / double($dbu) - $y1)) }]
        if { $dx > $halo || $dy > $halo } {
          continue
        }
        set middle [expr { ([$cell xMin] + [$cell xMax]) / 2.0 / $dbu }]
        dict set moves [$inst getName] [expr { $middle < $centre ? -$step : $step }]
      }
    }
  }
  if { [dict size $nets] == 0 } {
    utl::error FLW 976 "route repair: [llength $markers] markers but no signal net to route again"
  }
  return [list $nets $moves]
}
