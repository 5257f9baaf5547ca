proc fail { message } {
  puts "slvt share: FAIL $message"
  exit 1
}

foreach name {LEVEL ODB} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
set limit [expr { [info exists ::env(LIMIT)] ? $::env(LIMIT) : 35.0 }]
if { ![file readable $::env(ODB)] } {
  fail "no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if { [$block getName] ne $::env(LEVEL) } {
  fail "$::env(ODB) holds [$block getName], not $::env(LEVEL)"
}

# logic cells only: macros, partitions, taps, fillers and decaps are left out
set counts {L 0 R 0 SL 0}
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if { ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
       || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    incr skipped
    continue
  }
  if { ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] } {
    lappend unknown $name
    continue
  }
  dict incr counts $vt
}
if { [llength $unknown] > 0 } {
  fail "[llength $unknown] cells of no known threshold, first [lrange [lsort -unique $unknown] 0 4]"
}
set total [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
if { $total == 0 } {
  fail "$::env(LEVEL) holds no standard cells"
}
set share [expr { 100.0 * [dict get $counts SL] / $total }]
set line [format "%s: SLVT %d of %d cells, %.1f%% (LVT %d, RVT %d; %d other instances left out), limit %.0f%%" \
  $::env(LEVEL) [dict get $counts SL] $total $share [dict get $counts L] [dict get $counts R] $skipped $limit]
if { $share > $limit } {
  fail $line
}
puts "slvt share: PASS $line"
