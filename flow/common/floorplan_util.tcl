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

# a soft placement blockage in front of a memory's pin face, so that the
# placer leaves the pin mouth to the wires that enter it. It stays within the
# 5 um keep-out and spans the pins.
proc pin_face_blockage { inst depth } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro [$inst getBBox]
  set x0 [$macro xMax]
  set y0 [$macro yMax]
  set x1 [$macro xMin]
  set y1 [$macro yMin]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set reach [expr { round($depth * $dbu) }]
  set gaps [list \
    west [expr { $x0 - [$macro xMin] }] east [expr { [$macro xMax] - $x1 }] \
    south [expr { $y0 - [$macro yMin] }] north [expr { [$macro yMax] - $y1 }]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  switch $side {
    west { set box [list [expr { [$macro xMin] - $reach }] $y0 [$macro xMin] $y1] }
    east { set box [list [$macro xMax] $y0 [expr { [$macro xMax] + $reach }] $y1] }
    south { set box [list $x0 [expr { [$macro yMin] - $reach }] $x1 [$macro yMin]] }
    north { set box [list $x0 [$macro yMax] $x1 [expr { [$macro yMax] + $reach }]] }
  }
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
  utl::info FLW 924 [format "soft blockage %.1f um deep on the %s pin face of %s" $depth $side [$inst getName]]
}
