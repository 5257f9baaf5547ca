# port band
# the side ports of the slices enter the corridor below y = PORT_BAND, and
# detailed routing stopped at 18 violations beside the second strap pair from
# the west edge, where its via stacks from M2 to M5 stand among the port
# flops (run 53). The second pair from each side edge keeps its M5 straps
# but no stacks across the band, so the rails there are fed from the pairs on
# either side, 10.8 um apart. The stacks' M3 landing pads go with their
# vias, since a floating pad stops the final report (PSM-0069, run 66).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr { round($::env(PORT_BAND) * $dbu) }]
set near [expr { round(3.0 * $dbu) }]
set far [expr { round(8.0 * $dbu) }]

set removed 0
foreach name { VDD VSS } {
  foreach swire [[$block findNet $name] getSWires] {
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
      if { ($west > $near && $west < $far) || ($east > $near && $east < $far) } {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
if { $removed == 0 } {
  utl::error FLW 946 "engine grid: no via stack found in the port band"
}
utl::info FLW 947 "engine grid: $removed vias and pads taken out of the port band"
