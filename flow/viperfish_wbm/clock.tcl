source $::env(FLOW_ROOT)/common/clock.tcl

# the top has rows only in its own region and the channels, so a buffer that
# the tree builder puts over a partition can be up to 125 um (half the
# engine's width) from a legal site. The flow legalizes the tree with the
# stock reach of 27 um, so every call in this step gets the top's own reach.
if { [info commands ::detailed_placement_stock] eq "" } {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement { args } {
    ::detailed_placement_stock -max_displacement {140 30} {*}$args
  }
}

# partitions leave the memory list, so the common post-tree step does not
# hang them on a leaf of the top's registers. The trunk below drives them.
set ::partition_clocks {}
set memories {}
foreach entry $::memory_clocks {
  set master [[[lindex $entry 0] getInst] getMaster]
  if { [$master getName] in {wbm_slice wbm_engine} } {
    lappend ::partition_clocks [lindex $entry 0]
  } else {
    lappend memories $entry
  }
}
set ::memory_clocks $memories
if { [llength $::partition_clocks] == 0 } {
  utl::error FLW 979 "clock trunk: no partition clock pin found"
}

# gaps with rows: the top region west of the partitions and the channels
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set edges {}
foreach pin $::partition_clocks {
  set box [[$pin getInst] getBBox]
  lappend edges [list [$box xMin] [$box xMax]]
}
set gaps {}
set west [$core xMin]
foreach edge [lsort -integer -index 0 $edges] {
  lassign $edge low high
  if { $low - $west > 5 * $dbu } {
    lappend gaps [list $west $low]
  }
  set west [expr { max($west, $high) }]
}
if { [$core xMax] - $west > 5 * $dbu } {
  lappend gaps [list $west [$core xMax]]
}

proc nearest_gap { gaps x } {
  set best 0
  set distance ""
  set index 0
  foreach gap $gaps {
    lassign $gap low high
    set d [expr { $x < $low ? $low - $x : ($x > $high ? $x - $high : 0) }]
    if { $distance eq "" || $d < $distance } {
      set distance $d
      set best $index
    }
    incr index
  }
  return $best
}

# a buffer and its output net share no name, since Verilog gives both one
# name space and the SPEF's nodes of such a net read as the buffer's pins
proc trunk_buffer { name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# the trunk runs from the clock pin along the north edge, one buffer at the
# north end of each gap, each driving the next gap outward, a tap for the
# top's registers in its gap and a driver for each partition pin nearest it.
# The tree builder builds only below the taps, so the top's registers in a
# far channel no longer hang from one tree spread over the whole strip,
# which clocked them between 532 and 892 ps at the slow corner.
set root [[$block findBTerm clk] getNet]
set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
set first [nearest_gap $gaps $middle]

# the trunk starts in the gap beside the pin on the longer side of the strip,
# so that the far end of that side is one hop nearer
set west_side [expr { $middle - [$core xMin] > [$core xMax] - $middle }]
lassign [lindex $gaps $first] low high
if { $west_side && $low > $middle && $first > 0 } {
  incr first -1
} elseif { !$west_side && $high < $middle && $first < [llength $gaps] - 1 } {
  incr first
}
set top [expr { [$core yMax] - round(1.5 * $dbu) }]
set step [expr { round(0.54 * $dbu) }]
set trunk {}
set order [list $first]
for { set index [expr { $first - 1 }] } { $index >= 0 } { incr index -1 } {
  lappend order $index
}
for { set index [expr { $first + 1 }] } { $index < [llength $gaps] } { incr index } {
  lappend order $index
}
utl::info FLW 978 "clock trunk: starts in gap $first of [llength $gaps]"
foreach index $order {
  lassign [lindex $gaps $index] low high
  set x [expr { ($low + $high) / 2 }]
  if { $index == $first } {
    set input $root
  } elseif { $index < $first } {
    set input [dict get $trunk [expr { $index + 1 }]]
  } else {
    set input [dict get $trunk [expr { $index - 1 }]]
  }
  dict set trunk $index [trunk_buffer clk_trunk_$index $x $top $input]
}

# top sinks into the tap of their gap
set groups {}
foreach sink [$root getITerms] {
  set inst [$sink getInst]
  if { ![$sink isInputSignal] || [string match clk_trunk_* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend groups [nearest_gap $gaps $x] $sink
}
set ::clock_taps {}
dict for { index sinks } $groups {
  lassign [lindex $gaps $index] low high
  set x [expr { ($low + $high) / 2 }]
  set net [trunk_buffer clk_tap_$index $x [expr { $top - $step }] [dict get $trunk $index]]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  lappend ::clock_taps [$block findInst clk_tap_$index]
  utl::info FLW 980 [format "clock trunk: tap %d at x %.1f um with %d sinks" $index \
    [expr { $x / double($dbu) }] [llength $sinks]]
}

# partition pins, each from a driver of its own, so that each can be delayed
# by its own amount after the tree
set slot 2
foreach pin $::partition_clocks {
  set pin_box [$pin getBBox]
  set index [nearest_gap $gaps [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  lassign [lindex $gaps $index] low high
  set name clk_pin_[[$pin getInst] getName]
  set net [trunk_buffer $name [expr { ($low + $high) / 2 }] [expr { $top - $slot * $step }] \
    [dict get $trunk $index]]
  $pin connect $net
  lappend ::clock_taps [$block findInst $name]
  incr slot
  utl::info FLW 981 "clock trunk: [[$pin getInst] getName] from gap $index"
}

# the tree builder is given the taps' nets alone, and builds nothing above them
set tap_nets {}
dict for { index sinks } $groups {
  lappend tap_nets clk_tap_${index}_out
}
# the APB domain gets a tree of its own from its pin
set apb_net [[$block findBTerm apb_clk] getNet]
lappend tap_nets [$apb_net getName]
set ::env(CTS_ARGS) [regsub -- {-clk_nets \S+} $::env(CTS_ARGS) ""]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets}"
detailed_placement

# the trunk and the top's trees run over the partitions, which leave the top
# only M6 and M7 there
set_wire_rc -clock -layers {M6 M7}
