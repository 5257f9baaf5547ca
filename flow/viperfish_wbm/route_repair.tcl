# The top's detailed route brings its violations down to a few within about
# twenty passes and then holds them for twenty more (run 96: one M3 spacing
# marker from pass 31 to pass 40), and the router writes its database only
# at the end. The flow therefore ends the route after DETAILED_ROUTE_END_ITERATION
# passes, and this step routes the nets of the markers left again, from fresh
# global routes, with every other wire in place.
#
# The markers that run 96 held were between a signal wire and the M3 landing
# of a supply via stack, next to the pin that the wire leaves. Rerouting alone
# kept that pin's access, so each cell with a pin on such a net within
# ROUTE_REPAIR_HALO um of the marker first moves ROUTE_REPAIR_MOVE um along
# its row, away from the marker, and every net of a moved cell is routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. common route_markers.tcl]

proc route_repair { } {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  set markers [route_repair_markers $report]
  utl::info FLW 973 "route repair: [llength $markers] markers in $report"
  if { [llength $markers] == 0 } {
    return
  }
  set halo [expr { [info exists ::env(ROUTE_REPAIR_HALO)] ? $::env(ROUTE_REPAIR_HALO) : 1.0 }]
  set step [expr { [info exists ::env(ROUTE_REPAIR_MOVE)] ? $::env(ROUTE_REPAIR_MOVE) : 0.54 }]
  lassign [route_markers_plan $markers $halo $step] nets moves
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  log_cmd global_route -start_incremental

  # move the cells, then legalize them alone
  if { [dict size $moves] > 0 } {
    set locked {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves [$inst getName]] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    dict for { name shift } $moves {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setLocation [expr { $x + round($shift * $dbu) }] $y
      utl::info FLW 979 "route repair: $name moved by $shift um"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![route_repair_supply $net] } {
          dict set nets [$net getName] $net
        }
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
  }

  set unrouted 0
  dict for { name net } $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
      utl::info FLW 975 "route repair: $name unrouted"
    }
  }
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

  set args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_repair.log -verbose 1]
  if { [info exists ::env(ROUTE_REPAIR_END_ITERATION)] } {
    lappend args -droute_end_iter $::env(ROUTE_REPAIR_END_ITERATION)
  }
  log_cmd detailed_route {*}$args
  set left [llength [route_repair_markers $::env(REPORTS_DIR)/5_route_drc_repair.rpt]]
  utl::info FLW 977 "route repair: [dict size $moves] cells moved, $unrouted nets routed again, $left markers left"
}

route_repair

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_repair.log
if { ![design_is_routed] } {
  utl::error FLW 978 "route repair: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
