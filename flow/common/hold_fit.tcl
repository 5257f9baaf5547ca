# Delay cells fitted at hold endpoints whose window between hold at FF and
# setup at SS is narrower than a buffer's delay range, where the repair stops
# (RSZ-0064). Each endpoint under the target gets the first of the cells, in
# order of delay, that brings its hold to the target and leaves the setup
# floor. Where none does, it keeps the slowest that leaves the setup floor, and
# up to three more follow behind it. SLVT cells cost the least setup at SS for
# their hold at FF (BUFx2 of SLVT 1.74 times, of RVT 2.10 at run 119's task
# port), and one slow cell takes fewer pins than a stack of fast ones.
if { ![info exists ::fit_cells] } {
  set ::fit_cells 0
}
if { ![info exists ::fit_prefix] } {
  set ::fit_prefix eco_fit_
}

proc endpoint_slack { name side } {
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay $side] 0]
  return [get_property $path slack]
}

# a cell goes beside its endpoint, or east of x ::fit_west_clearance um when
# the endpoint lies west of it, so that its wire is timed where it will lie
proc fit_location { name } {
  if { ![info exists ::fit_west_clearance] } {
    return {}
  }
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr { max($x / double($dbu), $::fit_west_clearance) }]
  return [list -location [list $x [expr { $y / double($dbu) }]]]
}

proc fit_hold_cells { names cells target setup_floor } {
  # the platform bars the hold buffers (HB*xp67) from the repairs
  foreach cell $cells {
    unset_dont_use [get_lib_cells */$cell]
  }
  set unfitted {}
  foreach name $names {
    set done 0
    for { set stage 0 } { $stage < 4 && !$done } { incr stage } {
      set buffer_name $::fit_prefix$::fit_cells
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $name] \
        -buffer_name $buffer_name {*}[fit_location $name]
      # the buffer is the new driver of the endpoint's net, whatever name it took
      set buffer_name [get_full_name [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]]]
      set kept ""
      foreach cell $cells {
        replace_cell [get_cells $buffer_name] [lindex [get_lib_cells */$cell] 0]
        set hold [endpoint_slack $name min]
        set setup [endpoint_slack $name max]
        if { $setup < $setup_floor } {
          break
        }
        if { $hold >= $target } {
          set kept $cell
          set done 1
          break
        }
        set kept $cell
      }
      # timing names escape brackets that database names keep, so the cell
      # and pin are found through the timer
      if { $kept eq "" } {
        set inst [sta::sta_to_db_inst [get_cells $buffer_name]]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        set sink [sta::sta_to_db_pin [get_pins $name]]
        $sink disconnect
        $sink connect $input_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        break
      }
      replace_cell [get_cells $buffer_name] [lindex [get_lib_cells */$kept] 0]
      incr ::fit_cells
    }
    if { !$done } {
      lappend unfitted $name
    }
  }
  return $unfitted
}

# endpoints under the hold target, among pins or everywhere
proc hold_misses { pins target } {
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $target \
    {*}[expr { [llength $pins] ? [list -to $pins] : {} }]] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return $names
}
