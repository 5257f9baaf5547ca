proc fail { message } {
  puts "outline: FAIL $message"
  exit 1
}

foreach name {LEVEL NETLIST FLOORPLAN FLOW_ROOT LEFS UTILIZATION} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set target $::env(UTILIZATION)
if { ![string is double -strict $target] || $target <= 0 || $target >= 100 } {
  fail "utilization $target is not a percentage"
}
foreach file [concat $::env(NETLIST) $::env(FLOORPLAN) $::env(LEFS)] {
  if { ![file readable $file] } {
    fail "$level: no file $file"
  }
}

# flow settings, the level's file over the common one
set settings {}
foreach file [list $::env(FLOW_ROOT)/common/config.mk $::env(FLOW_ROOT)/$level/config.mk] {
  if { ![file readable $file] } {
    fail "$level: no flow settings $file"
  }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*export\s+([A-Z0-9_]+)\s*[:?+]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $handle
}

proc setting { name } {
  global settings level
  if { ![dict exists $settings $name] } {
    fail "$level: flow setting $name not found"
  }
  return [dict get $settings $name]
}

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
foreach value [list $halo_x $halo_y] {
  if { ![string is double -strict $value] } {
    fail "$level: memory keep-out '$value' is not a number"
  }
}
set excluded [expr { [dict exists $settings SCAN_EXCLUDE] ? [dict get $settings SCAN_EXCLUDE] : {} }]
set partitions [expr { [dict exists $settings SYNTH_BLACKBOXES] ? [dict get $settings SYNTH_BLACKBOXES] : {} }]

# synthesized netlist
foreach lef $::env(LEFS) {
  read_lef $lef
}
if { [catch { read_verilog $::env(NETLIST) } message] } {
  fail "$level: cannot read $::env(NETLIST): $message"
}
if { [catch { link_design $level } message] } {
  fail "$level: netlist does not link: $message"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc master_area { master } {
  global micron
  return [expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
}

# standard cells, each plain flop counted as the scan twin that the flow swaps in
set cell_area 0.0
set cells 0
set swapped 0
set memory_area 0.0
set memory_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    if { [lsearch -exact $partitions $name] < 0 } {
      set memory_area [expr { $memory_area + [master_area $master] }]
      lappend memory_masters $name
    }
    continue
  }
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]+)$} $name -> drive vt] } {
    set scanned 1
    foreach pattern $excluded {
      if { [string match $pattern [$inst getName]] } {
        set scanned 0
      }
    }
    if { $scanned } {
      set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if { $twin eq "NULL" } {
        fail "$level: $name has no scan twin"
      }
      set master $twin
      incr swapped
    }
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
  incr cells
}
if { $cells == 0 || $cell_area <= 0.0 } {
  fail "$level: no standard cells in $::env(NETLIST)"
}

# the flow's outline and its memory placement
set floorplan [odb::dbDatabase_create]
if { [catch { odb::read_db $floorplan $::env(FLOORPLAN) } message] } {
  fail "$level: cannot read $::env(FLOORPLAN): $message"
}
set placed [[$floorplan getChip] getBlock]
if { [$placed getName] ne $level } {
  fail "$::env(FLOORPLAN) holds [$placed getName], not $level"
}
if { [$placed getDbUnitsPerMicron] != $micron } {
  fail "$level: floorplan and netlist differ in database units"
}
set die [$placed getDieArea]
set core [$placed getCoreArea]
set die_width [expr { [$die dx] / double($micron) }]
set die_height [expr { [$die dy] / double($micron) }]
set core_width [expr { [$core dx] / double($micron) }]
set core_height [expr { [$core dy] / double($micron) }]

# rows stop at each memory's keep-out, clipped to the core
set boxes {}
set placed_masters {}
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [lsearch -exact $partitions [$master getName]] >= 0 } {
    continue
  }
  if { ![$inst isPlaced] } {
    fail "$level: memory [$inst getName] is not placed in $::env(FLOORPLAN)"
  }
  lappend placed_masters [$master getName]
  set box [$inst getBBox]
  lappend boxes [list \
    [expr { max([$box xMin] / double($micron) - $halo_x, [$core xMin] / double($micron)) }] \
    [expr { max([$box yMin] / double($micron) - $halo_y, [$core yMin] / double($micron)) }] \
    [expr { min([$box xMax] / double($micron) + $halo_x, [$core xMax] / double($micron)) }] \
    [expr { min([$box yMax] / double($micron) + $halo_y, [$core yMax] / double($micron)) }]]
}
if { [lsort $placed_masters] ne [lsort $memory_masters] } {
  fail "$level: memories of the netlist ([llength $memory_masters]) and of the floorplan ([llength $placed_masters]) differ"
}

# area of the union of the boxes, strip by strip between their edges
set edges {}
foreach box $boxes {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -real -unique $edges]
set blocked 0.0
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  set spans {}
  foreach box $boxes {
    if { [lindex $box 0] <= $west && [lindex $box 2] >= $east } {
      lappend spans [list [lindex $box 1] [lindex $box 3]]
    }
  }
  set covered 0.0
  set reach -1e9
  foreach span [lsort -real -index 0 $spans] {
    lassign $span bottom upper
    if { $upper <= $reach } {
      continue
    }
    set covered [expr { $covered + $upper - max($bottom, $reach) }]
    set reach $upper
  }
  set blocked [expr { $blocked + ($east - $west) * $covered }]
}
set keep_out [expr { $blocked - $memory_area }]

# free core of the flow's outline, less the partitions and their keep-outs
set free [expr { $core_width * $core_height - $blocked }]
set partition_count 0
foreach inst [$placed getInsts] {
  if { [lsearch -exact $partitions [[$inst getMaster] getName]] >= 0 } {
    set box [$inst getBBox]
    set free [expr { $free - ([$box getDX] / double($micron) + 2.0 * $halo_x) * $core_height }]
    incr partition_count
  }
}
if { [llength $partitions] > 0 && $partition_count == 0 } {
  fail "$level: no partition of $partitions in $::env(FLOORPLAN)"
}
if { $free <= 0.0 } {
  fail "$level: no free core in $::env(FLOORPLAN)"
}
set utilization [expr { 100.0 * $cell_area / $free }]

puts [format "outline: %s cells %d (%d scan flops) %.0f um2, memories %d of %.0f um2, keep-out %.0f um2" \
  $level $cells $swapped $cell_area [llength $memory_masters] $memory_area $keep_out]

# width at the target utilization, at the flow's height and margins. The top
# sizes only its own region, since the partitions and channels set its die.
set needed [expr { $cell_area * 100.0 / $target }]
set computed_core [expr { ($needed + $blocked) / $core_height }]
if { $partition_count > 0 } {
  puts [format "outline: %s region %.1f um wide at %s%%, flow %.0f x %.0f um at %.1f%% of %.0f um2 free core in region and channels" \
    $level $computed_core $target $die_width $die_height $utilization $free]
} else {
  set computed_die [expr { $computed_core + $die_width - $core_width }]
  set rounded [expr { ceil($computed_die - 1e-6) }]
  set rounded_free [expr { ($rounded - $die_width + $core_width) * $core_height - $blocked }]
  puts [format "outline: %s %.1f um wide at %s%%, %.0f x %.0f um at %.1f%%, flow %.0f x %.0f um at %.1f%% of %.0f um2 free core" \
    $level $computed_die $target $rounded $die_height [expr { 100.0 * $cell_area / $rounded_free }] \
    $die_width $die_height $utilization $free]
}
