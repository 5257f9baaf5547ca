# memory origins snap to the placement site in x and to the M4 track pitch in
# y, so the fakeram pins on M4 land on tracks
proc place_memory { inst x y orient } {
  place_fixed $inst $x $y $orient 0.054 0.048
}

# partitions keep their own tracks and rows aligned with the top's
proc place_partition { inst x y } {
  place_fixed $inst $x $y R0 0.048 0.048
}

proc place_fixed { inst x y orient grid_x grid_y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step_x [expr { round($grid_x * $dbu) }]
  set step_y [expr { round($grid_y * $dbu) }]
  set x [expr { round($x * $dbu / $step_x) * $step_x }]
  set y [expr { round($y * $dbu / $step_y) * $step_y }]
  set master [$inst getMaster]
  set core [$block getCoreArea]
  while { $x < [$core xMin] } { incr x $step_x }
  while { $x + [$master getWidth] > [$core xMax] } { incr x -$step_x }
  while { $y < [$core yMin] } { incr y $step_y }
  while { $y + [$master getHeight] > [$core yMax] } { incr y -$step_y }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 921 [format "macro %s at (%.3f, %.3f) %s" [$inst getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $orient]
}

proc memories_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } {
    string compare [$a getName] [$b getName]
  } } } $found]
}

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
    [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
}

proc die_box { } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
    [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
}

proc port_names { args } {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# a pin group on one stretch of an edge, given in um from the die's lower left
proc pins_on { edge from to args } {
  set names [port_names {*}$args]
  if { [llength $names] == 0 } {
    utl::error FLW 922 "pin group on $edge matches no port: $args"
  }
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names
  utl::info FLW 923 "[llength $names] pins on $edge $from-$to: [lsort -unique [regsub -all {\[[0-9]+\]} $names {}]]"
}

proc bus_bits { name from to } {
  set bits {}
  for { set i $from } { $i <= $to } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
