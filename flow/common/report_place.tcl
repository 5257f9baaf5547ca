# figures for the run table, written next to the flow's own reports

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_figures.txt w]

foreach corner $::env(CORNERS) {
  puts $report [format "corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner \
    [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

set cells 0
set area 0.0
set flavors [dict create L 0 R 0 SL 0]
set scan 0
set gates 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor] } {
    dict incr flavors $flavor
  }
  if { [string match SDFH* [$master getName]] } {
    incr scan
  }
  if { [string match ICG* [$master getName]] } {
    incr gates
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + [$box getDX] * [$box getDY] / double($dbu * $dbu) }]
  }
}
puts $report [format "cells %d cell_area_um2 %.1f macro_area_um2 %.1f core_area_um2 %.1f" \
  $cells $area $macro_area $core_area]
puts $report [format "utilization_pct %.1f cells_over_free_pct %.1f" \
  [expr { 100.0 * ($area + $macro_area) / $core_area }] \
  [expr { 100.0 * $area / ($core_area - $macro_area) }]]
puts $report [format "lvt %d rvt %d slvt %d slvt_pct %.1f scan_flops %d clock_gates %d" \
  [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] \
  [expr { 100.0 * [dict get $flavors SL] / max(1, $cells) }] $scan $gates]
close $report

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/3_place_paths_slow.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 \
  > $::env(REPORTS_DIR)/3_place_hold_fast.txt
puts [exec cat $::env(REPORTS_DIR)/3_place_figures.txt]
