# The endpoints of HOLD_FIT_PATHS get their delay cells on the global route's
# parasitics, so that the whole detailed route takes them. Run 119's engine
# routed with no violation, and every ECO that then fitted 250 cells among its
# task port registers at the west edge stalled there (1,642 to 2,798
# violations). HOLD_FIT_MARGIN covers the hold that the detailed route loses
# (7.1 ps at run 119's worst task port input, -14.8 to -21.9 ps).
if { [env_var_exists_and_non_empty HOLD_FIT_PATHS] } {
  set ::fit_prefix hold_fit_
  source $::env(FLOW_ROOT)/common/hold_fit.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # new nets have no global route until the incremental route ends, so
  # every fit is judged on placement parasitics
  estimate_parasitics -placement
  global_route -start_incremental
  set fit_pins {}
  foreach pattern $::env(HOLD_FIT_PATHS) {
    lappend fit_pins {*}[get_pins -hierarchical $pattern]
  }
  set names [hold_misses $fit_pins $::env(HOLD_FIT_MARGIN)]
  set unfitted [fit_hold_cells $names $::env(HOLD_FIT_CELLS) $::env(HOLD_FIT_MARGIN) $::env(HOLD_FIT_SETUP_MARGIN)]
  utl::info FLW 938 "hold fit: $::fit_cells cells at [llength $names] endpoints of HOLD_FIT_PATHS, [llength $unfitted] under $::env(HOLD_FIT_MARGIN) ps: $unfitted"

  # the port registers' column at the west edge keeps its room
  if { [env_var_exists_and_non_empty HOLD_FIT_WEST_CLEARANCE] } {
    set clearance [expr { [[$block getCoreArea] xMin] + round($::env(HOLD_FIT_WEST_CLEARANCE) * $dbu) }]
    set cleared 0
    foreach inst [$block getInsts] {
      if { [string match hold_fit_* [$inst getName]] } {
        lassign [$inst getLocation] x y
        if { $x < $clearance } {
          $inst setLocation $clearance $y
          incr cleared
        }
      }
    }
    utl::info FLW 939 "hold fit: $cleared cells moved east of x [expr { $clearance / double($dbu) }] um"
  }

  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_fit.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  foreach pin $fit_pins {
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if { $path ne "" && [get_property $path slack] < $::env(HOLD_FIT_MARGIN) } {
      utl::info FLW 940 "hold fit: [get_full_name $pin] hold [format %.1f [get_property $path slack]] ps"
    }
  }
  write_guides $::env(RESULTS_DIR)/route.guide
}
