# a partition port has 180 ps of its own, so the flop behind each port goes next
# to its pin once global placement is done. The long wire then falls on the
# register's inner side, which has the rest of the cycle. Detailed placement
# legalizes the moved cells.

# the flow sources this file inside a proc, so values its procs read live in ::
set block [ord::get_db_block]
set ::port_core [$block getCoreArea]
set ::port_inset [expr { round(1.5 * [$block getDbUnitsPerMicron]) }]
set max_fanout 2

proc is_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc single_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc single_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# the spot just inside the core next to a pin
proc pin_spot { bterm } {
  set core $::port_core
  set inset $::port_inset
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) }]
  return [list $x $y]
}

proc move_to { insts spot } {
  foreach inst $insts {
    if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
      continue
    }
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
  }
}

set moved_out 0
set moved_in 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [llength [$bterm getBPins]] == 0 } {
    continue
  }
  set spot [pin_spot $bterm]

  # output: walk back through repeaters to the flop
  if { [$bterm getIoType] eq "OUTPUT" } {
    set chain {}
    set inst [driver_of $net]
    while { $inst ne "" && [is_repeater $inst] && [llength $chain] < 8 } {
      lappend chain $inst
      set inst [driver_of [[single_input $inst] getNet]]
    }
    if { $inst ne "" && [is_flop $inst] } {
      move_to [concat $chain [list $inst]] $spot
      incr moved_out
    }
    continue
  }

  # input: through an input buffer to a few flops
  set loads [signal_loads $net]
  set chain {}
  if { [llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]] } {
    set buffer [[lindex $loads 0] getInst]
    lappend chain $buffer
    set loads [signal_loads [[single_output $buffer] getNet]]
  }
  if { [llength $loads] == 0 || [llength $loads] > $max_fanout } {
    continue
  }
  # a synchronous reset leaves one gate between the port and the flop
  set flops {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if { [is_flop $inst] && [[$iterm getMTerm] getName] eq "D" } {
      lappend flops $inst
      continue
    }
    set output [single_output $inst]
    set next {}
    if { $output ne "" && [$output getNet] ne "NULL" } {
      set next [signal_loads [$output getNet]]
    }
    if { [llength $next] == 1 && [is_flop [[lindex $next 0] getInst]] \
      && [[[lindex $next 0] getMTerm] getName] eq "D" } {
      lappend flops $inst [[lindex $next 0] getInst]
      continue
    }
    set flops {}
    break
  }
  if { [llength $flops] > 0 } {
    move_to [concat $chain $flops] $spot
    incr moved_in
  }
}
utl::info FLW 961 "port flops: $moved_out output and $moved_in input registers moved to their pins"
