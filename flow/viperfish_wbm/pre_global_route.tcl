source $::env(FLOW_ROOT)/common/pre_global_route.tcl

# The R2T generator's rows between the session table and the bitmap, and the
# free-page band east of the bitmap. Run 118 routed them globally with no
# overflow, but after five passes its detailed route kept 8,475 violations,
# 90% of them in these two boxes on the generator's and the free-page logic's
# nets (shorts and end-of-line keep-outs on M2 to M4). Every cell there gets a
# site of room on each side for its pin access. Less capacity for global
# routing in the same boxes (M2 0.5 down to M5 0.3) left 124 gcells of
# overflow, most on M6 above them, and 20% more wire (run 120), so the layers
# keep the level's adjustments.
set boxes [list \
  [list 0 48 55 86] \
  [list 39 89 68 136]]

# the ECO reads this file too, on a routed database whose cells stay put
if { ![info exists ::env(ECO_STAGE)] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed] } {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box llx lly urx ury
      if { $x >= $llx * $dbu && $x < $urx * $dbu && $y >= $lly * $dbu && $y < $ury * $dbu } {
        dpl::set_padding_inst $inst 1 1
        incr padded
        break
      }
    }
  }
  utl::info FLW 932 "top route boxes: $padded cells padded by a site on each side"
  detailed_placement
}
