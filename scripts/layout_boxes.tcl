# writes the die, macros, cells and pins of ODB as boxes in um to OUT
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

proc box_line { kind box } {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    puts $out [box_line macro [$inst getBBox]]
  } elseif { [$inst isPlaced] && ![string match TAPCELL* [$master getName]] } {
    set kind [expr { [string match SDFH* [$master getName]] ? "flop" : "cell" }]
    puts $out [box_line $kind [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$bterm getSigType] ni {POWER GROUND} } {
        puts $out [box_line pin $box]
      }
    }
  }
}
close $out
