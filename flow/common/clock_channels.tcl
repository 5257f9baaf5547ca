# The tree builder sees straight wires, but above the band a wire from one
# channel to the next detours through the band below the memories. Tree nets
# are therefore kept inside one channel, and each memory goes on the leaf that
# reaches its clock pin, at the memory's north end, with the least wire.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memory columns and the band below them
set ::channel_columns {}
set ::channel_band_top {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend ::channel_columns [list [$box xMin] [$box xMax]]
  if { $::channel_band_top eq "" || [$box yMin] < $::channel_band_top } {
    set ::channel_band_top [$box yMin]
  }
}
set merged {}
foreach column [lsort -integer -index 0 $::channel_columns] {
  lassign $column low high
  if { [llength $merged] > 0 && $low - [lindex $merged end 1] < $dbu } {
    lset merged end 1 [expr { max($high, [lindex $merged end 1]) }]
  } else {
    lappend merged [list $low $high]
  }
}
set ::channel_columns $merged

proc channel_of { x y } {
  if { $y < $::channel_band_top } {
    return band
  }
  set index 0
  foreach column $::channel_columns {
    lassign $column low high
    if { $x >= $low && $x <= $high } {
      return column
    }
    if { $high < $x } {
      incr index
    }
  }
  return $index
}

proc channel_span { index } {
  set low 0
  set high [[[ord::get_db_block] getCoreArea] xMax]
  if { $index > 0 } {
    set low [lindex $::channel_columns [expr { $index - 1 }] 1]
  }
  if { $index < [llength $::channel_columns] } {
    set high [lindex $::channel_columns $index 0]
  }
  return [list $low $high]
}

# wire length between two points, through the band when they lie in
# different channels
proc channel_distance { x1 y1 x2 y2 } {
  set from [channel_of $x1 $y1]
  set to [channel_of $x2 $y2]
  if { $from eq $to || $from eq "band" || $to eq "band" } {
    return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
  }
  return [expr { abs($x1 - $x2) + ($y1 - $::channel_band_top) + ($y2 - $::channel_band_top) }]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc centroid { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# a buffer goes to its sinks' centroid, kept inside the channel they share
proc place_in_channel { inst iterms index } {
  lassign [centroid $iterms] x y
  set region [channel_of $x $y]
  if { $region ne "band" && $region ne $index } {
    lassign [channel_span $index] low high
    set margin [expr { 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
    set x [expr { min(max($x, $low + $margin), $high - $margin) }]
  }
  set box [$inst getBBox]
  $inst setLocation [expr { $x - ([$box xMax] - [$box xMin]) / 2 }] [expr { $y - ([$box yMax] - [$box yMin]) / 2 }]
  $inst setPlacementStatus PLACED
}

proc tree_buffer { inst } {
  return [string match clkbuf_* [$inst getName]]
}

# tree nets by channel
set moved 0
set ::channel_leaves {}
set strays {}
foreach driver [$block getInsts] {
  if { ![tree_buffer $driver] } {
    continue
  }
  set net [[$driver findITerm Y] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set leaf 1
  set groups [dict create]
  set band {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [tree_buffer [$iterm getInst]] } {
      set leaf 0
    }
    set region [channel_of {*}[inst_center [$iterm getInst]]]
    if { $region in {band column} } {
      lappend band $iterm
    } else {
      dict lappend groups $region $iterm
    }
  }
  if { $leaf } {
    lappend ::channel_leaves $net
  }
  if { [dict size $groups] == 0 } {
    continue
  }

  set main ""
  dict for {index iterms} $groups {
    if { $main eq "" || [llength $iterms] > [llength [dict get $groups $main]] } {
      set main $index
    }
  }
  if { !$leaf && [dict size $groups] > 1 } {
    continue
  }
  if { $leaf } {
    dict for {index iterms} $groups {
      if { $index ne $main } {
        lappend strays {*}$iterms
      }
    }
  }

  set region [channel_of {*}[inst_center $driver]]
  if { $region ne "band" && $region ne $main } {
    place_in_channel $driver [concat [dict get $groups $main] $band] $main
    incr moved
  }
}

# a leaf's sinks in another channel go to the nearest leaf buffer there
set rehung 0
foreach iterm $strays {
  lassign [inst_center [$iterm getInst]] x y
  set region [channel_of $x $y]
  set best ""
  set best_distance ""
  foreach net $::channel_leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [inst_center $driver] dx dy
    if { [channel_of $dx $dy] ne $region } {
      continue
    }
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best_distance $distance
      set best $net
    }
  }
  if { $best ne "" } {
    $iterm disconnect
    $iterm connect $best
    incr rehung
  }
}
utl::info FLW 965 "clock channels: [llength $::channel_columns] memory columns, $moved tree buffers moved into their sinks' channel, $rehung of [llength $strays] sinks moved to a leaf in their own channel"

# memories onto the leaf that reaches the clock pin with the least wire and
# carries no other memory
set taken {}
foreach entry $::memory_clocks {
  lassign $entry pin
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  # the pin lies on the memory's edge, so it is judged from the channel side
  foreach step [list -$dbu $dbu] {
    if { [channel_of [expr { $x + $step }] $y] ne "column" } {
      set x [expr { $x + $step }]
      break
    }
  }
  set best ""
  set best_distance ""
  foreach net $::channel_leaves {
    if { [lsearch -exact $taken $net] >= 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      set distance [channel_distance $x $y {*}[inst_center [$iterm getInst]]]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best_distance $distance
        set best $net
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 966 "clock channels: no free leaf for [[$pin getInst] getName]"
  }
  $pin connect $best
  lappend taken $best
  utl::info FLW 967 [format "clock channels: %s on %s, %.1f um" [[$pin getInst] getName] [$best getName] [expr { double($best_distance) / $dbu }]]
}
