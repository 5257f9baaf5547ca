# holds a placed level and its flow settings to the floorplan and scan targets.
# Run in openroad with LEVEL, ODB and FLOW_ROOT set. Exits 1 on any miss.

set level $::env(LEVEL)
set failures 0

proc miss { message } {
  global failures
  incr failures
  puts "MISS  $message"
}

proc pass { message } {
  puts "ok    $message"
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# flow settings, the level's file over the common one
proc read_settings { files } {
  set settings {}
  foreach file $files {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if { [regexp {^\s*export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
        dict set settings $name $value
      }
    }
    close $handle
  }
  return $settings
}

set settings [read_settings [list $::env(FLOW_ROOT)/common/config.mk $::env(FLOW_ROOT)/$level/config.mk]]

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    miss "setting $name is not in the flow"
    return ""
  }
  return [dict get $settings $name]
}

# targets by level: outline, layers, chains
# the slice outline is derived at 52% from its synthesized cells, and the top die follows it
set plans {
  wbm_slice     {die {171 130} signal_top M5 pin_layers {M4 M5} supply_layers {M1 M2 M3 M4 M5} supply_pins M5 chains 4}
  wbm_engine    {die {250 130} signal_top M5 pin_layers {M4 M5} supply_layers {M1 M2 M3 M4 M5} supply_pins M5 chains 4}
  viperfish_wbm {die {1056 138} signal_top M7 pin_layers {M6 M7} supply_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9} supply_pins {} chains 5}
}
if { ![dict exists $plans $level] } {
  puts "MISS  unknown level $level"
  exit 1
}
set plan [dict get $plans $level]

read_db $::env(ODB)
set block [ord::get_db_block]
if { [$block getName] ne $level } {
  miss "database holds [$block getName], not $level"
}

# outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
lassign [dict get $plan die] plan_width plan_height
if { abs($width - $plan_width) > 1.0 || abs($height - $plan_height) > 1.0 } {
  miss [format "outline %.1f x %.1f um, plan %s x %s" $width $height $plan_width $plan_height]
} else {
  pass [format "outline %.1f x %.1f um" $width $height]
}

# utilization: standard cells over the core left free by macros
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
set line [format "utilization %.1f%% (cells %.0f um2, free core %.0f um2, macros %.0f um2), start target 52%%" \
  $utilization $cell_area [expr { $core_area - $macro_area }] $macro_area]
if { $utilization > 52.0 } {
  miss $line
} else {
  pass $line
}

# threshold mix: SLVT at most 35% of the cells
set counted 0
set fast 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor] && ![string match TAPCELL* $master] } {
    incr counted
    if { $flavor eq "SL" } {
      incr fast
    }
  }
}
set share [expr { 100.0 * $fast / max(1, $counted) }]
set line [format "SLVT %.1f%% of %d cells, at most 35%%" $share $counted]
if { $share > 35.0 } {
  miss $line
} else {
  pass $line
}

# halos and keep-outs
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  set value [setting $name]
  if { $value eq "" || $value > 5.0 } {
    miss "$name = '$value', at most 5 um"
  }
}
foreach value [setting MACRO_PLACE_HALO] {
  if { $value > 5.0 } {
    miss "MACRO_PLACE_HALO = [setting MACRO_PLACE_HALO], at most 5 um"
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1

# the free distance from a macro side to the nearest row beside it, and to the core edge
proc side_gap { box side } {
  global rows core_x0 core_y0 core_x1 core_y1
  lassign $box x0 y0 x1 y1
  set gap ""
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set beside_y [expr { $ry1 > $y0 && $ry0 < $y1 }]
    set beside_x [expr { $rx1 > $x0 && $rx0 < $x1 }]
    switch $side {
      west { set distance [expr { $beside_y && $rx1 <= $x0 + 0.001 ? $x0 - $rx1 : "" }] }
      east { set distance [expr { $beside_y && $rx0 >= $x1 - 0.001 ? $rx0 - $x1 : "" }] }
      south { set distance [expr { $beside_x && $ry1 <= $y0 + 0.001 ? $y0 - $ry1 : "" }] }
      north { set distance [expr { $beside_x && $ry0 >= $y1 - 0.001 ? $ry0 - $y1 : "" }] }
    }
    if { $distance ne "" && ($gap eq "" || $distance < $gap) } {
      set gap $distance
    }
  }
  switch $side {
    west { set room [expr { $x0 - $core_x0 }] }
    east { set room [expr { $core_x1 - $x1 }] }
    south { set room [expr { $y0 - $core_y0 }] }
    north { set room [expr { $core_y1 - $y1 }] }
  }
  return [list $gap $room]
}

proc macro_box { inst } {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set widest_gap 0.0
foreach inst $macros {
  set box [macro_box $inst]
  foreach side {west east south north} {
    lassign [side_gap $box $side] gap room
    # a neighbour macro within 10 um closes this side
    set near 0
    foreach other $macros {
      if { $other ne $inst } {
        lassign [macro_box $other] ox0 oy0 ox1 oy1
        lassign $box x0 y0 x1 y1
        switch $side {
          west { set near [expr { $near || ($oy1 > $y0 && $oy0 < $y1 && $ox1 <= $x0 && $x0 - $ox1 <= 10.0) }] }
          east { set near [expr { $near || ($oy1 > $y0 && $oy0 < $y1 && $ox0 >= $x1 && $ox0 - $x1 <= 10.0) }] }
          south { set near [expr { $near || ($ox1 > $x0 && $ox0 < $x1 && $oy1 <= $y0 && $y0 - $oy1 <= 10.0) }] }
          north { set near [expr { $near || ($ox1 > $x0 && $ox0 < $x1 && $oy0 >= $y1 && $oy0 - $y1 <= 10.0) }] }
        }
      }
    }
    if { $near } {
      continue
    }
    if { $gap eq "" } {
      if { $room > 5.0 } {
        miss [format "%s: no row within reach on its %s side (%.1f um to the core edge)" [$inst getName] $side $room]
      }
      continue
    }
    if { $gap > 5.0 + 0.3 } {
      miss [format "%s: keep-out of %.2f um on its %s side, at most 5 um" [$inst getName] $gap $side]
    }
    set widest_gap [expr { max($widest_gap, $gap) }]
  }
}
pass [format "macro keep-outs at most %.2f um over %d macros" $widest_gap [llength $macros]]

# orientation: partitions upright, memory pins facing at least 10 um of logic
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if { [string match wbm_* $master] } {
    if { $orient ne "R0" } {
      miss "[$inst getName] ($master) is $orient, every partition is placed R0"
    }
    continue
  }
  if { $orient ni {R0 MY MX R180} } {
    miss "[$inst getName] ($master) is $orient, memories are not rotated"
    continue
  }
  lassign [macro_box $inst] x0 y0 x1 y1
  set facing [expr { $orient in {R0 MX} ? "west" : "east" }]
  set edge [expr { $facing eq "west" ? $x0 : $x1 }]
  set clear [expr { $facing eq "west" ? $x0 - $core_x0 : $core_x1 - $x1 }]
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    lassign [macro_box $other] ox0 oy0 ox1 oy1
    if { $oy1 > $y0 && $oy0 < $y1 } {
      if { $facing eq "west" && $ox1 <= $x0 } {
        set clear [expr { min($clear, $x0 - $ox1) }]
      } elseif { $facing eq "east" && $ox0 >= $x1 } {
        set clear [expr { min($clear, $ox0 - $x1) }]
      }
    }
  }
  if { $clear < 10.0 } {
    miss [format "%s (%s %s): pins face %s onto %.1f um of room" [$inst getName] $master $orient $facing $clear]
  } else {
    pass [format "%s (%s %s): pins face %s onto %.1f um of logic" [$inst getName] $master $orient $facing $clear]
  }
}

# pin sides: each group on its edge and stretch, in um from the die's lower left
proc span_of { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    miss "no instance $name for a pin rule"
    return {0 0}
  }
  lassign [macro_box $inst] x0 y0 x1 y1
  return [list $x0 $x1]
}

switch $level {
  wbm_slice {
    set third [expr { $width / 3.0 }]
    set rules [list \
      [list {tcp_*} top 0 $width] \
      [list {cfg_* clk rst_n scan_* evt_*} top $third [expr { 2 * $third }]] \
      [list {bw_*} bottom_outer $third [expr { 2 * $third }]] \
      [list {lk_* fl_*} bottom $third [expr { 2 * $third }]]]
  }
  wbm_engine {
    set rules [list \
      [list {lk0_* fl0_* lk1_* fl1_* tp_*} left 0 44] \
      [list {lk2_* fl2_* lk3_* fl3_*} right 0 44] \
      [list {tev_* pf_* cfg_*} bottom 0 [expr { $width / 2 }]] \
      [list {ho_* rel_*} bottom 0 $width]]
  }
  viperfish_wbm {
    set rules {}
    foreach k {0 1 2 3} {
      lassign [span_of u_slice$k] x0 x1
      lappend rules [list "tcp${k}_*" top $x0 $x1] [list "bw${k}_*" bottom $x0 $x1]
    }
    lassign [span_of u_engine] x0 x1
    lappend rules [list {ho_* rel_*} bottom $x0 $x1]
    lassign [span_of u_slice0] x0 x1
    lappend rules [list {cmd_* r2t_*} top 0 $x0]
    lappend rules [list {apb_p*} left 0 $height]
  }
}

proc pin_place { bterm } {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      set layer [[$box getTechLayer] getName]
      if { [$box xMin] <= [$die xMin] } {
        return [list left $y $layer]
      } elseif { [$box xMax] >= [$die xMax] } {
        return [list right $y $layer]
      } elseif { [$box yMin] <= [$die yMin] } {
        return [list bottom $x $layer]
      } elseif { [$box yMax] >= [$die yMax] } {
        return [list top $x $layer]
      }
      return [list inside $x $layer]
    }
  }
  return [list unplaced 0 none]
}

set pin_layers [dict get $plan pin_layers]
foreach rule $rules {
  lassign $rule patterns edge from to
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set matched 1
      }
    }
    if { !$matched || [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    incr count
    lassign [pin_place $bterm] side position layer
    set good [expr { $layer in $pin_layers }]
    if { $edge eq "bottom_outer" } {
      set good [expr { $good && $side eq "bottom" && ($position <= $from + 0.5 || $position >= $to - 0.5) }]
    } else {
      set good [expr { $good && $side eq $edge && $position >= $from - 0.5 && $position <= $to + 0.5 }]
    }
    if { !$good } {
      lappend wrong [format "%s (%s %.1f %s)" $name $side $position $layer]
    }
  }
  set label [format "%s on %s %.1f-%.1f" $patterns $edge $from $to]
  if { $count == 0 } {
    miss "$label: no port matches"
  } elseif { [llength $wrong] > 0 } {
    miss "$label: [llength $wrong] of $count misplaced, first [lrange $wrong 0 4]"
  } else {
    pass "$label: $count pins"
  }
}

# scan: every flop a scan flop, chains from scan_in to scan_out
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan_flops
  } elseif { [regexp {^DFF} $master] } {
    lappend plain [$inst getName]
  }
}
set excluded [expr { [dict exists $settings SCAN_EXCLUDE] ? [dict get $settings SCAN_EXCLUDE] : {} }]
set unlisted {}
foreach name $plain {
  set listed 0
  foreach pattern $excluded {
    if { [string match $pattern $name] } {
      set listed 1
    }
  }
  if { !$listed } {
    lappend unlisted $name
  }
}
if { [llength $unlisted] > 0 } {
  miss "[llength $unlisted] plain flops outside the scan exclusions, first [lrange $unlisted 0 4]"
}

# follow SI pins through repair buffers, and a partition through its own chain
proc next_link { net } {
  set queue [list $net]
  set seen {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach out [$net getBTerms] {
      if { [string match "scan_out*" [$out getName]] } {
        return [list end [$out getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* [$master getName]] && $pin eq "SI" } {
        return [list flop [[$inst findITerm QN] getNet]]
      } elseif { [$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> inner] } {
        return [list block [[$inst findITerm "scan_out\[$inner\]"] getNet]]
      } elseif { [regexp {^(BUF|HB)} [$master getName]] && $pin eq "A" } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend queue $output
        }
      }
    }
  }
  return [list none ""]
}

proc chain_from { index } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    return [list -1 "scan_in\[$index\] is not connected"]
  }
  set net [$bterm getNet]
  set length 0
  for { set step 0 } { $step < 200000 } { incr step } {
    lassign [next_link $net] kind next
    switch $kind {
      end { return [list $length $next] }
      flop { incr length }
      none { return [list -1 "chain from scan_in\[$index\] ends after $length flops at net [$net getName]"] }
    }
    if { $next eq "NULL" } {
      return [list -1 "chain from scan_in\[$index\] breaks after $length flops"]
    }
    set net $next
  }
  return [list -1 "chain from scan_in\[$index\] does not end"]
}

set chains 0
set chained 0
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] ne "NULL" } { incr index } {
  lassign [chain_from $index] length end
  if { $length < 0 } {
    miss $end
  } else {
    incr chains
    incr chained $length
    pass "chain $index: $length flops to $end"
  }
}
if { $chains != [dict get $plan chains] } {
  miss "$chains chains, plan [dict get $plan chains]"
}
if { $chained != $scan_flops } {
  miss "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "$scan_flops scan flops on $chains chains"
}

# routing layers: flow settings, signal pins, supply wires and supply pins
set signal_top [dict get $plan signal_top]
if { [setting MAX_ROUTING_LAYER] ne $signal_top } {
  miss "MAX_ROUTING_LAYER = [setting MAX_ROUTING_LAYER], plan $signal_top"
} else {
  pass "signals route up to $signal_top"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach shape [$wire getShapes] {
      # getShapes reports vias with their bottom layer
      set layer [$shape getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
        miss "net [$net getName] has wire on [$layer getName]"
        break
      }
    }
  }
}
set supply_seen {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        dict set supply_seen [[$box getTechLayer] getName] 1
      }
    }
  }
}
set allowed [dict get $plan supply_layers]
foreach layer [dict keys $supply_seen] {
  if { $layer ni $allowed } {
    miss "supply wires on $layer, plan [join $allowed {, }]"
  }
}
if { $level eq "viperfish_wbm" } {
  foreach layer {M8 M9} {
    if { ![dict exists $supply_seen $layer] } {
      miss "no supply mesh on $layer"
    }
  }
}
pass "supply wires on [join [lsort [dict keys $supply_seen]] {, }]"
set supply_pins [dict get $plan supply_pins]
if { $supply_pins ne "" } {
  set pin_layers_seen {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set pin_layers_seen [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  if { [dict keys $pin_layers_seen] ne $supply_pins } {
    miss "supply pins on '[dict keys $pin_layers_seen]', plan $supply_pins"
  } else {
    pass "supply pins on $supply_pins"
  }
}

if { $failures > 0 } {
  puts "floorplan check of $level: $failures misses"
  exit 1
}
puts "floorplan check of $level: pass"
exit 0
