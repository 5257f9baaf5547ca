# chains are stitched by location after global placement, once the port flops
# stand at their pins.
# SCAN_CHAINS maps each clock port to its chain indices, e.g. "clk=0,1,2,3".
# SCAN_HEADS starts a chain at an instance pin instead of its scan_in port,
# e.g. "0=u_slice3:scan_out[0]" where the partitions' chains come first.
# SDFH has only QN, so every chain inverts at each stage.

set block [ord::get_db_block]

proc clock_root { iterm } {
  for { set step 0 } { $step < 32 } { incr step } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 911 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc chain_head { block index } {
  foreach head [env_var_or_empty SCAN_HEADS] {
    if { [regexp {^([0-9]+)=(.+):(.+)$} $head -> chain inst pin] && $chain == $index } {
      set iterm [[$block findInst $inst] findITerm $pin]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "scan_head_$index"]
        $iterm connect $net
      }
      return $net
    }
  }
  return [scan_port_net $block "scan_in\[$index\]"]
}

# where a chain comes in from a partition pin, the pin's centre, else nothing
proc head_location { block index } {
  foreach head [env_var_or_empty SCAN_HEADS] {
    if { [regexp {^([0-9]+)=(.+):(.+)$} $head -> chain inst pin] && $chain == $index } {
      set box [[[$block findInst $inst] findITerm $pin] getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {}
}

# scan_out is tied low in the RTL and buffered at its port: free the port and
# remove the tie and buffers that drove it
proc drive_scan_out { block name net } {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
  }
  while { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$old getITerms] {
      if { [$iterm isInputSignal] } {
        set driver ""
        break
      }
      set driver [$iterm getInst]
    }
    if { $driver eq "" || ![regexp {^(BUF|HB|INV|TIE)} [[$driver getMaster] getName]] } {
      break
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
  $bterm connect $net
}

# a chain leaves its scan_in pin and comes back to its scan_out pin, both of
# which have only the partition's own share of the cycle: flops on one side of
# the line from the pin through the strip go out by distance, the others come
# back, each in rings of 5 um walked across.
proc loop_order { flops pin } {
  lassign $pin px py
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set dx [expr { $sum_x / [llength $flops] - $px }]
  set dy [expr { $sum_y / [llength $flops] - $py }]
  set out {}
  set back {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set rx [expr { $x - $px }]
    set ry [expr { $y - $py }]
    set ring [expr { int(hypot($rx, $ry) / 5000.0) }]
    set across [expr { atan2($ry, $rx) }]
    set across [expr { $ring % 2 ? -$across : $across }]
    if { $dx * $ry - $dy * $rx >= 0 } {
      lappend out [list $ring $across $inst]
    } else {
      lappend back [list $ring [expr { -$across }] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $out]] {
    lappend ordered [lindex $item 2]
  }
  foreach item [lsort -integer -decreasing -index 0 [lsort -real -index 1 $back]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc pin_location { block name } {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  set die [$block getDieArea]
  return [list [$die xMin] [$die yMin]]
}

set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend domains $root $inst
}

foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec =] clock indices
  set indices [split $indices ,]
  if { ![dict exists $domains $clock] } {
    utl::error FLW 912 "scan stitch: no scan flops on clock $clock"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock

  # equal sectors around the scan pins, one chain each, so every chain has
  # flops next to its pins. Chains that come in from a partition pin take
  # equal bands across the line from that pin to their scan_out pin instead,
  # so each one walks the whole line: in sectors around the top's scan_out
  # pins, one chain had no flop east of the top region, and its first link ran
  # 1,000 um from the eastern slice (824 ps of slew at global route, run 85).
  lassign [pin_location $block "scan_out\[[lindex $indices 0]\]"] px py
  set head [head_location $block [lindex $indices 0]]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if { $head eq "" } {
      lappend keyed [list [expr { atan2($y - $py, $x - $px) }] $inst]
    } else {
      lassign $head hx hy
      set length_v [expr { max(1.0, hypot($px - $hx, $py - $hy)) }]
      lappend keyed [list [expr { (($y - $hy) * ($px - $hx) - ($x - $hx) * ($py - $hy)) / $length_v }] $inst]
    }
  }
  set by_angle {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend by_angle [lindex $item 1]
  }
  set count [llength $indices]
  set total [llength $by_angle]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $total / $count }]
    set last [expr { ($chain + 1) * $total / $count - 1 }]
    set index [lindex $indices $chain]
    set previous [chain_head $block $index]
    set length 0
    set ordered [loop_order [lrange $by_angle $first $last] [pin_location $block "scan_out\[$index\]"]]

    # A chain that comes in from a partition pin walks from that pin towards
    # its scan_out pin, in bands of 5 um walked across. The loop from the
    # scan_out pin put the top's chains 1,000 um from the eastern slice that
    # heads them, which mission mode times too (-83 ps at global route, run 84).
    set head [head_location $block $index]
    if { $head ne "" } {
      lassign $head hx hy
      lassign [pin_location $block "scan_out\[$index\]"] px py
      set length_v [expr { max(1.0, hypot($px - $hx, $py - $hy)) }]
      set ux [expr { ($px - $hx) / $length_v }]
      set uy [expr { ($py - $hy) / $length_v }]
      set keyed {}
      foreach inst $ordered {
        lassign [$inst getLocation] x y
        set along [expr { ($x - $hx) * $ux + ($y - $hy) * $uy }]
        set across [expr { ($y - $hy) * $ux - ($x - $hx) * $uy }]
        set band [expr { int(floor($along / 5000.0)) }]
        lappend keyed [list $band [expr { $band % 2 ? -$across : $across }] $inst]
      }
      set ordered {}
      foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
      }
    }

    # the flop nearest the scan_out pin ends the chain, because in mission
    # mode that pin has only the level's port budget. A narrow sector can
    # leave every flop on the outward side, which ends the walk far away.
    lassign [pin_location $block "scan_out\[$index\]"] px py
    set nearest ""
    set nearest_distance ""
    foreach inst $ordered {
      lassign [$inst getLocation] x y
      set distance [expr { hypot($x - $px, $y - $py) }]
      set excluded 0
      foreach pattern [env_var_or_empty SCAN_NOT_LAST] {
        if { [string match $pattern [$inst getName]] } {
          set excluded 1
        }
      }
      if { !$excluded && ($nearest eq "" || $distance < $nearest_distance) } {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if { $nearest ne "" } {
      set position [lsearch -exact $ordered $nearest]
      set ordered [concat [lreplace $ordered $position $position] [list $nearest]]
    }

    # a chain must not end on a synchronizer's first stage
    set tail [lindex $ordered end]
    foreach pattern [env_var_or_empty SCAN_NOT_LAST] {
      if { [string match $pattern [$tail getName]] && [llength $ordered] > 1 } {
        set ordered [linsert [lrange $ordered 0 end-1] end-1 $tail]
      }
    }

    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $output connect $previous
      }
      incr length
    }
    drive_scan_out $block "scan_out\[$index\]" $previous
    utl::info FLW 913 "scan stitch: chain $index on $clock has $length flops"
  }
}

dict for { clock flops } $domains {
  utl::error FLW 914 "scan stitch: [llength $flops] scan flops on clock '$clock' have no chain"
}
