source $::env(FLOW_ROOT)/common/floorplan_util.tcl
source $::env(FLOW_ROOT)/common/port_flops.tcl

# the event queue takes events from every slice, and the placer let its
# holding registers follow their sources across the die, 370 um from the queue
# they feed in the same cycle. The R2T generator followed the engine's task
# port into the channels beside the western slices (run 51), 200 um from the
# event queue, bitmap and session table that it works with. Both are drawn
# into the rows of the top region east of the bitmap and the first channel,
# each in its placed order, so the long wires are the registered task port
# and event arrivals. The APB register file spread from the top region to the
# channel west of the engine (run 73), so that its response register sat
# beside the far stages while its multiplexer stayed in the top region, and
# the data crossed 400 um twice in one cycle. It is drawn in as well, with the
# response stage ahead of it. The bitmap's queue of returned pages followed
# the engine's pf_ port into the channel west of the engine (run 104), 380 um
# from the bitmap that it writes, and its clock pins there read 98.8 ps of
# slew, so the free-page logic is drawn in too. Its first register takes the
# pf_ wire from the engine.
# Detailed placement legalizes them. A placement region
# there made the global placer diverge (GPL-0305).
# Cells are spread evenly by their rank in x. Scaled by position, the cells
# already in the top region and in the first channels fell into strips 2 um
# wide beside the bitmap's pins, where detailed routing stopped at 1,682
# violations (run 58). The band starts 4 um east of the bitmap, whose pins
# the bitmap's own logic needs.
# The chains are stitched after the move, so that no scan link runs back to
# where a moved flop was placed first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [die_box] llx lly urx ury
set west [expr { round(($llx + 4.0 + 33.25 + 4.0) * $dbu) }]
set east [expr { round(($llx + 4.0 + 54.0 + 12.0 - 1.0) * $dbu) }]

foreach module { u_event_queue u_apb_regs u_rsp_top u_free_pages } {
  set cells {}
  foreach inst [$block getInsts] {
    if { [string match $module/* [$inst getName]] && ![[$inst getMaster] isBlock] } {
      lappend cells $inst
    }
  }
  if { [llength $cells] == 0 } {
    utl::error FLW 953 "top placement: no instance of $module"
  }

  set low ""
  set high ""
  set order {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    if { $low eq "" || $x < $low } { set low $x }
    if { $high eq "" || $x > $high } { set high $x }
    lappend order [list $x $inst]
  }
  set count [llength $order]
  set rank 0
  foreach item [lsort -integer -index 0 $order] {
    set inst [lindex $item 1]
    lassign [$inst getLocation] x y
    set x [expr { $west + round(double($rank) * ($east - $west) / $count) }]
    $inst setLocation $x $y
    incr rank
  }
  utl::info FLW 954 [format "%s: %d cells from x %.1f-%.1f um drawn into %.1f-%.1f um" $module \
    [llength $cells] [expr { $low / double($dbu) }] [expr { $high / double($dbu) }] \
    [expr { $west / double($dbu) }] [expr { $east / double($dbu) }]]
}

# R2T generator between the memories
# With its 512 planning requests the generator has 6,500 cells, and drawn
# into the band with the rest it spread over 110 um of the band's height, so
# that the repair after global routing stopped at -127.3 ps on its own paths
# (run 114). It takes the rows between the session table and the bitmap,
# beside both of its memories, each axis spread by rank in placed order.
# Between x 5.0 and 41.2 um those rows held its logic at 62% of their area,
# and run 117's detailed route left 12,404 of its 14,929 markers there after
# six passes, so the generator also takes the band's first 12 um of those rows
# (49% in run 118).
set session_box [[lindex [memories_of fakeram_256x64] 0] getBBox]
set bitmap_box [[lindex [memories_of fakeram7_64x256] 0] getBBox]
set box_west [expr { round(($llx + 5.0) * $dbu) }]
set box_east [expr { $west + round(12.0 * $dbu) }]
set box_south [expr { [$session_box yMax] + round(1.0 * $dbu) }]
set box_north [expr { [$bitmap_box yMin] - round(1.0 * $dbu) }]
set by_x {}
set by_y {}
foreach inst [$block getInsts] {
  if { [string match u_r2t_gen/* [$inst getName]] && ![[$inst getMaster] isBlock] } {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $inst]
    lappend by_y [list $y $inst]
  }
}
set count [llength $by_x]
if { $count == 0 } {
  utl::error FLW 953 "top placement: no instance of u_r2t_gen"
}
set rank 0
foreach item [lsort -integer -index 0 $by_x] {
  set inst [lindex $item 1]
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $box_west + round(double($rank) * ($box_east - $box_west) / $count) }] $y
  incr rank
}
set rank 0
foreach item [lsort -integer -index 0 $by_y] {
  set inst [lindex $item 1]
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr { $box_south + round(double($rank) * ($box_north - $box_south) / $count) }]
  incr rank
}
utl::info FLW 940 [format "u_r2t_gen: %d cells drawn into x %.1f-%.1f um, y %.1f-%.1f um" $count \
  [expr { $box_west / double($dbu) }] [expr { $box_east / double($dbu) }] \
  [expr { $box_south / double($dbu) }] [expr { $box_north / double($dbu) }]]

# buffers between drawn cells
# The placer buffers nets before the draw, and such a buffer stayed where its
# net had been: 50 of run 99's 93 top-level buffers on drawn nets stood
# outside the band, one of them 44 um west of its driver. A top-level buffer
# or inverter whose every other pin belongs to a drawn cell, or to another
# such buffer, goes to the mean of the drawn pins, in three rounds for
# chains. Two buffers of one chain, each the other's load, had stayed
# beside the engine, 230 um from the generator's own compare and register
# that they joined (-58.2 ps at global route, run 115).
set drawn_prefixes { u_event_queue/ u_r2t_gen/ u_apb_regs/ u_rsp_top/ u_free_pages/ }
set followers 0
for { set round 0 } { $round < 3 } { incr round } {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string first / $name] >= 0 || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]
         || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    lassign [$inst getLocation] old_x old_y
    if { $old_x >= $west && $old_x <= $east } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set drawn 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni {SIGNAL} } {
        continue
      }
      if { [llength [$net getBTerms]] > 0 } {
        set drawn 0
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        set other_name [$other_inst getName]
        if { [string first / $other_name] < 0 && [regexp {^(BUF|INV)} [[$other_inst getMaster] getName]] } {
          continue
        }
        lassign [$other_inst getLocation] other_x other_y
        set in_band [expr { $other_x >= $west && $other_x <= $east }]
        set prefix_ok 0
        foreach prefix $drawn_prefixes {
          if { [string match $prefix* $other_name] } {
            set prefix_ok 1
          }
        }
        if { !$prefix_ok && !([string first / $other_name] < 0 && $in_band) } {
          set drawn 0
        }
        set sum_x [expr { $sum_x + $other_x }]
        set sum_y [expr { $sum_y + $other_y }]
        incr count
      }
    }
    if { $drawn && $count > 0 } {
      $inst setLocation [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]
      incr followers
    }
  }
}
utl::info FLW 960 "band: $followers top-level buffers drawn to the cells they connect"

# even density in the band
# The draw keeps each cell's y, and the placer had packed the top's logic
# between y 35 and 80 um, so detailed placement filled the band's rows there
# to 90-100% and the first detailed routing pass of run 94 left 49,126
# violations. Every movable cell in the band is spread by its share of the
# cell area, first over its part of the band's height and then along x
# within strips of 4 um, each axis in placed order. The free-page logic takes
# the part beside the bitmap, whose read data it reduces to the summary in
# one cycle: spread over the whole height with the rest, that path crossed
# the band through five placement buffers (-25.9 ps at global route, run
# 116). The other cells take the part south of the bitmap, outside the
# generator's rows.
proc spread_band { cells south north west east } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  foreach item $cells {
    set total [expr { $total + [lindex $item 2] }]
  }
  set strips [expr { max(1, ($north - $south) / round(4.0 * $dbu)) }]
  set strip_cells [dict create]
  set done 0.0
  foreach item [lsort -integer -index 0 $cells] {
    lassign $item y x area inst
    set share [expr { ($done + $area / 2.0) / $total }]
    set y [expr { $south + round($share * ($north - $south)) }]
    dict lappend strip_cells [expr { min($strips - 1, int($share * $strips)) }] [list $x $y $area $inst]
    set done [expr { $done + $area }]
  }
  dict for { strip items } $strip_cells {
    set strip_area 0.0
    foreach item $items {
      set strip_area [expr { $strip_area + [lindex $item 2] }]
    }
    set done 0.0
    foreach item [lsort -integer -index 0 $items] {
      lassign $item x y area inst
      set x [expr { $west + round(($done + $area / 2.0) / $strip_area * ($east - $west)) }]
      $inst setLocation $x $y
      set done [expr { $done + $area }]
    }
  }
  utl::info FLW 959 [format "band: %d cells, %.1f um2 spread over %.1f by %.1f um from y %.1f um" [llength $cells] \
    [expr { $total / $dbu / $dbu }] [expr { ($east - $west) / double($dbu) }] [expr { ($north - $south) / double($dbu) }] \
    [expr { $south / double($dbu) }]]
}

set south [expr { round(($lly + 6.0) * $dbu) }]
set north [expr { round(($ury - 6.0) * $dbu) }]
set bitmap_south [$bitmap_box yMin]
set near_bitmap {}
set rest {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $x < $west || $x > $east || $y < $south || $y > $north } {
    continue
  }
  set item [list $y $x [expr { double([$master getWidth]) * [$master getHeight] }] $inst]
  if { [string match u_r2t_gen/* [$inst getName]] } {
    continue
  }
  if { [string match u_free_pages/* [$inst getName]] } {
    lappend near_bitmap $item
  } else {
    lappend rest $item
  }
}
if { [llength $near_bitmap] == 0 || [llength $rest] == 0 } {
  utl::error FLW 958 "top placement: no free-page cell or no other cell in the band"
}
spread_band $near_bitmap $bitmap_south $north $west $east
# The other cells share the band south of the bitmap with the generator's
# part of it: the lowest of them by placed y, in the share of their area that
# the rows south of the generator hold, go there, the rest east of the
# generator's part, so that both parts have the same density.
set lower_area [expr { double($east - $west) * ($box_south - $south) }]
set upper_area [expr { double($east - $box_east) * ($bitmap_south - $box_south) }]
set total 0.0
foreach item $rest {
  set total [expr { $total + [lindex $item 2] }]
}
set lower {}
set upper {}
set done 0.0
foreach item [lsort -integer -index 0 $rest] {
  if { $done < $total * $lower_area / ($lower_area + $upper_area) } {
    lappend lower $item
  } else {
    lappend upper $item
  }
  set done [expr { $done + [lindex $item 2] }]
}
spread_band $lower $south $box_south $west $east
spread_band $upper $box_south $bitmap_south $box_east $east

# far-slice stages
# the cfg, response and event stages of the eastern slices, and their reset
# flops, connect the top region to a channel 600 to 850 um away, so any x
# between has the same wire length. The placer left west stages in the
# channel east of the engine, 650 um from the top region in one cycle
# (-434 ps at global route, run 67). Each is drawn into its own channel: the
# mid stages between the western slices, the west and east stages beside the
# engine.
proc channel_between { west_inst east_inst } {
  set block [ord::get_db_block]
  set margin [expr { round(1.0 * [$block getDbUnitsPerMicron]) }]
  set boxes {}
  foreach name [list $west_inst $east_inst] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 955 "top placement: no $name"
    }
    lappend boxes [$inst getBBox]
  }
  return [list [expr { [[lindex $boxes 0] xMax] + $margin }] [expr { [[lindex $boxes 1] xMin] - $margin }]]
}
dict set span mid [channel_between u_slice0 u_slice1]
dict set span west [channel_between u_slice1 u_engine]
dict set span east [channel_between u_engine u_slice2]

foreach side { mid west east } {
  set order {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [regexp {^(g_far\[[0-9]\]\.)?(u_(cfg|rsp|evt)_([a-z]+)/|reset_([a-z]+)\y)} $name -> group unit bus stage flop]
         && "$stage$flop" eq $side } {
      lappend order [list [lindex [$inst getLocation] 1] $inst]
    }
  }
  if { [llength $order] == 0 } {
    utl::error FLW 956 "top placement: no far-slice stage on the $side side"
  }
  lassign [dict get $span $side] low high
  set count [llength $order]
  set rank 0
  foreach item [lsort -integer -index 0 $order] {
    set inst [lindex $item 1]
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $low + ($rank % 4) * ($high - $low) / 4 }] $y
    incr rank
  }
  utl::info FLW 957 [format "far-slice stages: %d cells drawn into %.1f-%.1f um" $count \
    [expr { $low / double($dbu) }] [expr { $high / double($dbu) }]]
}

# buffers of the timing-driven placement
# The placer's own repair put 675 buffers over the partitions (run 106), which
# legalization moved into the margin rows, where run 104's detailed route
# could not clear M6 and M7. They go to the nearer channel, as the repair's
# repeaters do.
set kept [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {(^|/)place[0-9]+$} [$inst getName]] } {
    dict set kept [$inst getName] 1
  }
}
channel_repeaters $block $kept $::env(CHANNEL_BLOCKS)

source $::env(FLOW_ROOT)/common/scan_stitch.tcl
