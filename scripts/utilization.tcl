proc fail { message } {
  puts "utilization: FAIL $message"
  exit 1
}

foreach name {LEVEL ODB} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
if { ![file readable $::env(ODB)] } {
  fail "no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if { [$block getName] ne $::env(LEVEL) } {
  fail "$::env(ODB) holds [$block getName], not $::env(LEVEL)"
}
set micron [$block getDbUnitsPerMicron]

proc area { box } {
  global micron
  return [expr { double([$box dx]) * [$box dy] / $micron / $micron }]
}

# standard cells over the core that macros and partitions leave free
set core [$block getCoreArea]
set core_area [area $core]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $size }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $size }]
    incr cells
  }
}
if { $cells == 0 || $core_area <= $macro_area } {
  fail "$::env(LEVEL) has no cells or no free core"
}
set utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
set source [expr { [info exists ::env(SOURCE)] ? $::env(SOURCE) : $::env(ODB) }]
set line [format "%s %s: %.1f%% (%d cells, %.0f um2 in %.0f um2 of free core, macros %.0f um2)" \
  $::env(LEVEL) [file tail $source] $utilization $cells $cell_area [expr { $core_area - $macro_area }] $macro_area]
if { ![info exists ::env(LIMIT)] } {
  puts "utilization: $line, not judged"
} elseif { $utilization > $::env(LIMIT) } {
  fail "$line, limit $::env(LIMIT)%"
} else {
  puts "utilization: PASS $line, limit $::env(LIMIT)%"
}
