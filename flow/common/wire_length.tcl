# repeaters on long wires at a level that sets MAX_WIRE_LENGTH. The flow's
# own calls of repair_design take no such limit, so the command is wrapped
# once in each step that sources this file.
if { [info exists ::env(MAX_WIRE_LENGTH)] && $::env(MAX_WIRE_LENGTH) ne ""
     && [info commands ::repair_design_stock] eq "" } {
  rename ::repair_design ::repair_design_stock
  proc ::repair_design { args } {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    ::repair_design_stock -max_wire_length $::env(MAX_WIRE_LENGTH) {*}$args
    if { [info exists ::env(CHANNEL_BLOCKS)] } {
      channel_repeaters $block $before $::env(CHANNEL_BLOCKS)
    }
  }
}

# The repair puts a repeater on the wire's route, and at the top that is
# over a partition or in the 4.3 um margins beside it. Legalized into the
# margin rows, 2,190 of run 104's 2,787 long-wire repeaters drew their nets
# along the margins, where the detailed route left 1,487 violations on M6
# and M7 after six passes. Each new cell over the span of a block that
# CHANNEL_BLOCKS names goes to the channel on its nearer side, within the
# block's height, so that the nets cross the blocks on M6 and M7 and drop
# into the channels.
proc channel_repeaters { block before masters } {
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $masters } {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if { [llength $spans] == 0 } {
    utl::error FLW 967 "channel repeaters: no instance of $masters"
  }
  set spans [lsort -integer -index 0 $spans]
  set core [$block getCoreArea]
  set gap [expr { round(5.0 * $dbu) }]
  set inset [expr { round(6.0 * $dbu) }]

  set moved 0
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    set index 0
    foreach span $spans {
      lassign $span low high south north
      if { $x >= $low && $x < $high } {
        break
      }
      incr index
    }
    if { $index == [llength $spans] } {
      continue
    }

    # the nearer side that has a channel or the core's open end
    set west_room [expr { $index == 0 ? $low - [$core xMin] : $low - [lindex $spans [expr { $index - 1 }] 1] }]
    set east_room [expr { $index == [llength $spans] - 1 ? [$core xMax] - $high : [lindex $spans [expr { $index + 1 }] 0] - $high }]
    set to_west [expr { $east_room < $gap || ($west_room >= $gap && $x - $low <= $high - $x) }]
    if { $to_west } {
      set x [expr { $low - min($west_room, 2 * $gap) / 2 }]
    } else {
      set x [expr { $high + min($east_room, 2 * $gap) / 2 }]
    }
    set y [expr { min(max($y, $south + $inset), $north - $inset) }]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 966 "channel repeaters: $moved new cells moved off the partitions and margins into the channels"
}
