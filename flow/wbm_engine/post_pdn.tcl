# port band
# the side ports of the slices enter the corridor below y = PORT_BAND, and
# detailed routing stopped at 18 violations beside the second strap pair from
# the west edge, where its via stacks from M2 to M5 stand among the port
# flops (run 53). Without any stacks there, the rails of the band hung 10.8 um
# between the pairs on either side and dropped 0.55% on VDD and 0.58% on VSS
# at the west edge (run 72, limit 0.5%).
#
# The second pair from each side edge therefore keeps the M2 to M3 via of
# every rail, and an M3 ladder under each strap joins those vias over the
# band. Only every fourth rail of a net keeps the M3 to M5 part of its stack,
# so the ladder feeds the other rails from there and the ports' M4 wires meet
# a quarter of the landings that stopped run 53.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr { round($::env(PORT_BAND) * $dbu) }]
set near [expr { round(3.0 * $dbu) }]
set far [expr { round(8.0 * $dbu) }]
set step 4
set m3 [[$block getTech] findLayer M3]

set removed 0
set ladders 0
foreach name { VDD VSS } {
  set net [$block findNet $name]

  # the stacks of the second pair at each side edge, by rail
  set stacks [dict create]
  set pads [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" } {
        continue
      }
      set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
      set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
      set west [expr { $x - [$core xMin] }]
      set east [expr { [$core xMax] - $x }]
      if { $y > $band } {
        continue
      }
      if { $west > $near && $west < $far } {
        set side west
      } elseif { $east > $near && $east < $far } {
        set side east
      } else {
        continue
      }
      if { [$sbox isVia] } {
        set via [$sbox getBlockVia]
        if { $via eq "NULL" } {
          set via [$sbox getTechVia]
        }
        dict lappend stacks [list $side $y] [list $sbox [[$via getBottomLayer] getName] $swire]
      } else {
        dict lappend pads $side [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [[$sbox getTechLayer] getName]]
      }
    }
  }

  foreach side { west east } {
    set ys {}
    foreach key [dict keys $stacks] {
      if { [lindex $key 0] eq $side } {
        lappend ys [lindex $key 1]
      }
    }
    set ys [lsort -integer $ys]
    set index 0
    foreach y $ys {
      foreach entry [dict get $stacks [list $side $y]] {
        lassign $entry sbox bottom swire
        if { $bottom ne "M2" && $index % $step != 0 } {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
      incr index
    }

    # ladder over the M3 pads of the rails
    set x_min ""
    if { ![dict exists $pads $side] || [llength $ys] < $step } {
      utl::error FLW 948 "engine grid: no stacks of $name on the $side side of the port band"
    }
    foreach pad [dict get $pads $side] {
      lassign $pad px0 py0 px1 py1 layer
      if { $layer ne "M3" } {
        continue
      }
      if { $x_min eq "" } {
        lassign $pad x_min y_min x_max y_max
      }
      set x_min [expr { min($x_min, $px0) }]
      set y_min [expr { min($y_min, $py0) }]
      set x_max [expr { max($x_max, $px1) }]
      set y_max [expr { max($y_max, $py1) }]
    }
    if { $x_min eq "" } {
      utl::error FLW 948 "engine grid: no M3 pads of $name on the $side side of the port band"
    }
    odb::dbSBox_create $swire $m3 $x_min $y_min $x_max $y_max STRIPE
    incr ladders
    utl::info FLW 949 [format "engine grid: %s ladder on the %s side, %.3f to %.3f um, %d rails, %d stacks" \
      $name $side [expr { $y_min / double($dbu) }] [expr { $y_max / double($dbu) }] [llength $ys] \
      [expr { ([llength $ys] + $step - 1) / $step }]]
  }
}
if { $ladders != 4 } {
  utl::error FLW 946 "engine grid: $ladders ladders in the port band, expected 4"
}
utl::info FLW 947 "engine grid: $removed vias taken out of the port band"
