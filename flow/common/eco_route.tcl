utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl

# the routed database with the level's own constraints, which are read once
# the extracted parasitics are in, so that the port budgets follow the tree
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

log_cmd remove_fillers

# netlist and placement before the edits
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# A cell swapped for its threshold-voltage twin counts as unchanged: the
# twins differ only in their implant layers, so pins and wires stay valid.
proc same_footprint { name other } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" || [$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight] } {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set twin [$other findMTerm [$mterm getName]]
    if { $twin eq "NULL" } {
      return 0
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set twin_boxes {}
    foreach mpin [$twin getMPins] {
      foreach box [$mpin getGeometry] {
        lappend twin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [lsort $boxes] ne [lsort $twin_boxes] } {
      return 0
    }
  }
  return 1
}
proc unchanged { inst } {
  global placed_before
  set name [$inst getName]
  if { ![dict exists $placed_before $name] } {
    return 0
  }
  lassign [dict get $placed_before $name] master x y orient
  return [expr { [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]] \
    && ($master eq [[$inst getMaster] getName] || [same_footprint $master [$inst getMaster]]) }]
}

# The repair is planned in a session of its own (ECO_STAGE plan) and made
# here. Under global_route -start_incremental, every net of a cell whose
# master changes loses its wires, so threshold-voltage twins are swapped
# before it, and keep the routing that the plan judged them on.
set swaps_file $::env(RESULTS_DIR)/eco_swaps.txt
set swaps_later {}
if { $::env(ECO_STAGE) ne "plan" } {
  set file [open $swaps_file]
  set twins 0
  foreach line [split [string trim [read $file]] "\n"] {
    if { $line eq "" } {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst eq "NULL" || $master eq "NULL" } {
      utl::error FLW 991 "eco: cannot swap $name to $master_name"
    }
    if { [same_footprint [[$inst getMaster] getName] $master] } {
      $inst swapMaster $master
      incr twins
    } else {
      lappend swaps_later $inst $master
    }
  }
  close $file
  utl::info FLW 992 "eco: $twins threshold-voltage swaps, [expr { [llength $swaps_later] / 2 }] resized cells from the plan"
}

# routing layers and their adjustments as in the flow's global route
source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -start_incremental

# parasitics: the SPEF is one extraction, so every corner reads the same
# file. The global routes kept in a detail-routed database are incomplete, so
# estimates and buffer trees from them failed (RSZ-0074), and estimating all
# nets first discards the SPEF.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
}

if { $::env(ECO_STAGE) eq "plan" } {
  # clock gates whose registers see too much clock slew at the typical corner,
  # as measured on the routed database before this step
  set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
  set gates_resized 0
  set gates_file [open $::env(ECO_GATES)]
  foreach name [split [string trim [read $gates_file]] "\n"] {
    if { $name eq "" } {
      continue
    }
    set gate [$block findInst $name]
    if { $gate eq "NULL" } {
      utl::error FLW 982 "eco: no clock gate $name"
    }
    $gate swapMaster $gate_master
    incr gates_resized
  }
  close $gates_file
  utl::info FLW 983 "eco: $gates_resized clock gates to $::env(ECO_GATE_CELL)"

  set ::clock_tree_built 1
  log_cmd read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_check_types -max_slew -max_capacitance -violators

  # slew: the driver of each pin over Liberty's 320 ps is sized up within its
  # family and threshold voltage, to the first size that brings its whole net
  # ECO_SLEW_MARGIN percent below the limit on the SPEF. repair_design buffers
  # instead, and its buffer on a large net cost 45 ps of setup in run 52.
  proc slew_violators { } {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
      if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
        lappend pins $name
      }
    }
    if { [llength $pins] != [sta::max_slew_violation_count] } {
      utl::error FLW 987 "eco: [llength $pins] slew violators read, [sta::max_slew_violation_count] reported"
    }
    return $pins
  }
  proc net_slew_worst { net } {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
    return $worst
  }
  set slew_target [expr { 320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) }]
  set slew_sized 0
  set slew_unmended {}
  foreach pin_name [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      lappend slew_unmended $pin_name
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if { $inst eq "NULL" } {
      lappend slew_unmended $pin_name
      continue
    }
    set master [$inst getMaster]
    if { [net_slew_worst $net] <= $slew_target } {
      continue
    }
    if { ![regexp {^(.+?)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> family drive suffix] } {
      lappend slew_unmended $pin_name
      continue
    }
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        if { [regexp {^(.+?)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} [$other getName] -> other_family other_drive other_suffix] \
          && $other_family eq $family && $other_suffix eq $suffix && $other_drive > $drive } {
          lappend candidates [list $other_drive [$other getWidth] $other]
        }
      }
    }
    set candidates [lsort -integer -index 1 [lsort -integer -index 0 $candidates]]
    set mended 0
    foreach candidate $candidates {
      $inst swapMaster [lindex $candidate 2]
      if { [net_slew_worst $net] <= $slew_target } {
        set mended 1
        break
      }
    }
    if { $mended } {
      incr slew_sized
      utl::info FLW 988 "eco: [$inst getName] [$master getName] to [[$inst getMaster] getName], [format %.1f [net_slew_worst $net]] ps"
    } else {
      $inst swapMaster $master
      lappend slew_unmended $pin_name
    }
  }
  utl::info FLW 989 "eco: $slew_sized drivers sized up for slew, [llength $slew_unmended] pins left: $slew_unmended"
  report_check_types -max_slew -max_capacitance -violators

  # setup by threshold voltage and size alone, while every net is still routed,
  # so that the repair judges each changed net on its own wires. From the
  # placement estimate, a new buffer's wire was 100 ps short in run 52, and the
  # swaps that met setup there left -11.5 ps on the SPEF.
  log_cmd est::set_parasitics_src detailed_routing
  # Synthesis keeps scan flops out of its choice, so no repair could size a
  # register. A register that drives a long net at its smallest size is then
  # the slowest stage of its path (ECO_SIZE_REGISTERS).
  if { [env_var_equals ECO_SIZE_REGISTERS 1] } {
    foreach master [get_lib_cells */SDFH*] {
      unset_dont_use $master
    }
  }
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -sequence $::env(ECO_SETUP_SEQUENCE) -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -skip_size_down -verbose

  # Buffers on the paths into the endpoints of ECO_SLVT_PATHS take their SLVT
  # twins. A BUFx2 of SLVT is 1.67 times slower at SS than at FF, one of RVT
  # 1.90 (the Liberty tables at their second slew and load). The engine's task
  # port registers are clocked up to 56 ps before the mean arrival at SS and
  # 26 ps after it at FF (run 113's ECO at global route), so their inputs need
  # about 40 ps of delay at FF and have about 106 ps at SS; each swap gives
  # back setup at SS for little hold at FF, which the delay cells below fit.
  set slvt_swaps 0
  foreach pattern [expr { [info exists ::env(ECO_SLVT_PATHS)] ? $::env(ECO_SLVT_PATHS) : "" }] {
    set endpoints [get_pins -quiet -hierarchical $pattern]
    if { [llength $endpoints] == 0 } {
      utl::error FLW 979 "eco: no endpoint matches $pattern"
    }
    foreach endpoint $endpoints {
      set pin $endpoint
      for { set depth 0 } { $depth < 8 } { incr depth } {
        set net [get_nets -quiet -of_objects $pin]
        if { $net eq "" } {
          break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if { [llength $driver] != 1 } {
          break
        }
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        if { ![regexp {^((BUF|HB)[A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base family vt] } {
          break
        }
        if { $vt ne "SL" } {
          set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
          if { $twin eq "NULL" || ![same_footprint [$twin getName] [$inst getMaster]] } {
            break
          }
          $inst swapMaster $twin
          incr slvt_swaps
        }
        set pin [get_pins -of_objects $cell -filter "direction==input"]
      }
    }
  }
  utl::info FLW 979 "eco: $slvt_swaps buffers on the paths of ECO_SLVT_PATHS swapped to SLVT"

  # the plan: every cell whose master changed, with its new master
  set file [open $swaps_file w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $placed_before $name] } {
      utl::error FLW 993 "eco: the plan added $name"
    }
    if { [lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName] } {
      puts $file [list $name [[$inst getMaster] getName]]
    }
  }
  close $file
  exit
}

# resized cells of the plan, whose nets are routed again
foreach { inst master } $swaps_later {
  $inst swapMaster $master
}

set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators

# port buffers
# the scan chains are stitched after the flow buffers its ports, so the last
# flop of each chain drives its scan_out pin directly. A port that meets one
# buffer or hold delay cell (HB) keeps it. An unread input gets none: its
# buffer would drive nothing (run 66 buffered 53 such inputs of the engine,
# which sign-off read as undriven pins and fighting drivers).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr { round(1.5 * $dbu) }]
set buffer_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    continue
  }
  if { [llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $buffer_master "eco_port_$name"]
  set port_net [odb::dbNet_create $block "eco_port_${name}_net"]
  $port_net setSigType [$net getSigType]
  $bterm disconnect
  $bterm connect $port_net
  if { [$bterm getIoType] eq "OUTPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  }
  # write_verilog joins a port only to the net of its own name
  if { [$net getName] eq [$bterm getName] } {
    $net rename "eco_port_${name}_inner"
  }
  $port_net rename [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
  utl::info FLW 981 "eco: [$bterm getName] gets [$buffer getName]"
}
utl::info FLW 990 "eco: $port_buffers port buffers"

# new nets from here on are estimated from placement
log_cmd est::set_parasitics_src placement

# clock sinks buffered at their pin
# A memory clock pin at the end of a 32 um leaf wire read 61.8 ps of slew at
# TT through about 1 kohm (run 95). A BUFx12 at the pin takes that resistance
# off the 25 fF pin, and the hold repair below takes back the hold that its
# 12 ps of latency costs the memory's inputs.
set clock_buffers 0
foreach name [expr { [info exists ::env(ECO_CLOCK_SINKS)] ? $::env(ECO_CLOCK_SINKS) : "" }] {
  set sink [$block findITerm $name]
  if { $sink eq "NULL" || [$sink getNet] eq "NULL" } {
    utl::error FLW 950 "eco: no clock sink $name"
  }
  lassign [$sink getAvgXY] found x y
  set x [expr { min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) / double($dbu) }]
  set y [expr { min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) / double($dbu) }]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name eco_clock_$clock_buffers
  set clock_net [$sink getNet]
  $clock_net setSigType CLOCK
  set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction==output"]]]
  utl::info FLW 950 "eco: $name gets $buffer"
  incr clock_buffers
}

# clock nets split among buffers, one for each group of at most
# ECO_CLOCK_GROUP loads, placed at the group's centre. A clock gate behind
# another gate is cloned among its registers before the tree, and the tree
# builder leaves the gated net between them unbuffered: on run 111 one clock
# gate drove sixteen clones of another, and their CLK pins read up to 192.7 ps
# of slew at TT.
proc load_groups { members limit } {
  if { [llength $members] <= $limit } {
    return [list $members]
  }
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 0]
    lappend ys [lindex $member 1]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $members]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [load_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [load_groups [lrange $sorted $half end] $limit]]
}

foreach name [expr { [info exists ::env(ECO_CLOCK_NETS)] ? $::env(ECO_CLOCK_NETS) : "" }] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 951 "eco: no clock net $name"
  }
  set loads {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      lassign [$pin getAvgXY] found x y
      lappend loads [list $x $y "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
  }
  foreach group [load_groups $loads $::env(ECO_CLOCK_GROUP)] {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load x y pin
      incr sum_x $x
      incr sum_y $y
      lappend pins $pin
    }
    set x [expr { $sum_x / [llength $group] / double($dbu) }]
    set y [expr { $sum_y / [llength $group] / double($dbu) }]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name eco_clock_$clock_buffers
    [[$block findITerm [lindex $pins 0]] getNet] setSigType CLOCK
    utl::info FLW 952 "eco: [llength $pins] loads of $name get a buffer at $x $y"
    incr clock_buffers
  }
}

# signal nets of many loads split among buffers in the same way
# (ECO_SPLIT_NETS, groups of at most ECO_SPLIT_GROUP). On run 111's slice five
# nets of 62 to 121 loads, each driven by one placement buffer, read up to
# 360 ps of slew at SS on their routed wires, which repair_design leaves.
set split_buffers 0
foreach name [expr { [info exists ::env(ECO_SPLIT_NETS)] ? $::env(ECO_SPLIT_NETS) : "" }] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 954 "eco: no net $name to split"
  }
  set loads {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      lassign [$pin getAvgXY] found x y
      lappend loads [list $x $y "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
  }
  foreach group [load_groups $loads $::env(ECO_SPLIT_GROUP)] {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load x y pin
      incr sum_x $x
      incr sum_y $y
      lappend pins $pin
    }
    set x [expr { $sum_x / [llength $group] / double($dbu) }]
    set y [expr { $sum_y / [llength $group] / double($dbu) }]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name eco_split_$split_buffers
    incr split_buffers
  }
  utl::info FLW 955 "eco: [llength $loads] loads of $name split among buffers"
}

# Port registers at the block's edge hang on leaves at the far end of a long
# net from their parent buffer, and are clocked after the mean arrival from
# which the port budgets count. Their inputs then miss hold at FF, and hold
# buffers there cost the setup of the same inputs at SS. Each parent with at
# least ECO_PORT_LEAF_GROUP such leaves gives them to a buffer of their own
# beside them, fed from the parent's own input net.
set port_leaf_feeds 0
if { [env_var_exists_and_non_empty ECO_PORT_LEAF_GROUP] && $::env(ECO_PORT_LEAF_GROUP) > 0 } {
  proc driver_of { net } {
    get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_leaves [dict create]
  foreach port [get_ports -filter "direction==input"] {
    set name [get_full_name $port]
    if { $name in $clock_ports || [string match scan_* $name] } {
      continue
    }
    set frontier [get_nets -quiet $name]
    for { set depth 0 } { $depth < 6 && [llength $frontier] } { incr depth } {
      set next {}
      foreach net $frontier {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          if { [regexp {^(BUF|HB)} $master] } {
            lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
          } elseif { [regexp {^(SDF|DFF)} $master] && [get_property $pin lib_pin_name] eq "D" } {
            set leaf [driver_of [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]]
            dict set port_leaves [get_full_name $leaf] 1
          }
        }
      }
      set frontier $next
    }
  }
  set groups [dict create]
  foreach leaf [dict keys $port_leaves] {
    if { ![regexp {^clkbuf_leaf_} $leaf] } {
      continue
    }
    set parent [driver_of [get_nets -of_objects [get_pins $leaf/A]]]
    dict lappend groups [get_full_name $parent] $leaf
  }
  dict for { parent leaves } $groups {
    if { [llength $leaves] < $::env(ECO_PORT_LEAF_GROUP) } {
      continue
    }
    set feed_net [get_nets -of_objects [get_pins $parent/A]]
    set x 0.0
    set y 0.0
    set pins {}
    foreach leaf $leaves {
      lassign [[$block findInst $leaf] getLocation] leaf_x leaf_y
      set x [expr { $x + $leaf_x / double($dbu) / [llength $leaves] }]
      set y [expr { $y + $leaf_y / double($dbu) / [llength $leaves] }]
      lappend pins [get_pins $leaf/A]
    }
    set buffer_name eco_port_leaves_$port_leaf_feeds
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)] $buffer_name]
    set leaf_net [odb::dbNet_create $block ${buffer_name}_net]
    $leaf_net setSigType CLOCK
    foreach pin $pins {
      set input [$block findITerm [get_full_name $pin]]
      $input disconnect
      $input connect $leaf_net
    }
    [$buffer findITerm Y] connect $leaf_net
    [$buffer findITerm A] connect [$block findNet [get_full_name $feed_net]]
    $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 951 "eco: [llength $leaves] port-register leaves of $parent fed by $buffer_name from [get_full_name $feed_net]: $leaves"
    incr port_leaf_feeds
  }
}

# slew that no driver size mends, by buffering on the routed loads, then
# setup by buffering, on placement estimates for the new nets: a wire across
# the block that no size or threshold voltage mends (ECO_SETUP_BUFFERING)
if { [env_var_equals ECO_SETUP_BUFFERING 1] } {
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
  report_check_types -max_slew -max_capacitance -violators
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down -verbose
}

# repair_design left the nets that carry the SPEF's parasitics (run 109).
# Such a net whose far load is over 40 um from its driver gets a buffer
# halfway to its loads, and a shorter one, slow because its route detours,
# loses its wire and is routed again (ECO_SLEW_SPLIT).
if { [env_var_equals ECO_SLEW_SPLIT 1] } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set slew_nets [dict create]
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      dict set slew_nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
    }
  }
  set slew_buffers 0
  set slew_reroutes {}
  foreach name [dict keys $slew_nets] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if { $driver eq "" || [llength $loads] == 0 } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far 0
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set far [expr { max($far, abs($x - $driver_x) + abs($y - $driver_y)) }]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    if { $far > 40 * $dbu } {
      set x [expr { ($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu }]
      set y [expr { ($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu }]
      insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets $name] -load_pins $pins \
        -location [list $x $y] -buffer_name eco_slew_$slew_buffers
      incr slew_buffers
    } else {
      lappend slew_reroutes $name
    }
  }
  utl::info FLW 953 "eco: $slew_buffers slew nets buffered halfway, [llength $slew_reroutes] routed again: $slew_reroutes"
}

# Inputs whose window between hold at FF and setup at SS is narrower than a
# buffer's delay range: the repair stops there (RSZ-0064). Each such endpoint
# under ECO_HOLD_FIT_TARGET of hold (0 ps unless given) gets delay cells
# fitted by hold_fit.tcl.
# ECO_HOLD_FIT_SETUP_MARGIN, where given, takes the place of
# ECO_HOLD_SETUP_MARGIN there.
source [file join [file dirname [info script]] hold_fit.tcl]
if { [env_var_exists_and_non_empty ECO_FIT_WEST_CLEARANCE] } {
  set ::fit_west_clearance [expr { [[[ord::get_db_block] getCoreArea] xMin] \
    / double([[ord::get_db_block] getDbUnitsPerMicron]) + $::env(ECO_FIT_WEST_CLEARANCE) }]
}
set fit_setup_floor [expr { [info exists ::env(ECO_HOLD_SETUP_MARGIN)] ? $::env(ECO_HOLD_SETUP_MARGIN) : 0.0 }]
if { [env_var_exists_and_non_empty ECO_HOLD_FIT_SETUP_MARGIN] } {
  set fit_setup_floor $::env(ECO_HOLD_FIT_SETUP_MARGIN)
}

# the hold slack that each fit must reach (ECO_HOLD_FIT_TARGET, ps)
set fit_target 0.0
if { [env_var_exists_and_non_empty ECO_HOLD_FIT_TARGET] } {
  set fit_target $::env(ECO_HOLD_FIT_TARGET)
}

# The endpoints of ECO_SLVT_PATHS get their cells ahead of the repair. Run
# 119's task port inputs had 10 to 30 ps of setup at SS beyond what their hold
# at FF needed, but the repair's own buffers (RVT, about twice as slow at SS)
# took that setup first and left 30 of them for the fit with nothing to spend.
if { [env_var_exists_and_non_empty ECO_HOLD_FIT_CELLS] && [env_var_exists_and_non_empty ECO_SLVT_PATHS] } {
  set window_pins {}
  foreach pattern $::env(ECO_SLVT_PATHS) {
    lappend window_pins {*}[get_pins -hierarchical $pattern]
  }
  set names [hold_misses $window_pins $fit_target]
  set fitted_endpoints $names
  set unfitted [fit_hold_cells $names $::env(ECO_HOLD_FIT_CELLS) $fit_target $fit_setup_floor]
  utl::info FLW 935 "eco: $::fit_cells delay cells fitted ahead of the repair at [llength $names] endpoints of ECO_SLVT_PATHS, [llength $unfitted] left: $unfitted"
}

# hold only where it misses. At the flow's margin of 10 ps, hold repair put 83
# buffers into run 52, each judged on its placement estimate. A level may give
# ECO_HOLD_SETUP_MARGIN, the setup slack that hold repair must leave on a path.
set hold_args {}
if { [info exists ::env(ECO_HOLD_SETUP_MARGIN)] } {
  lappend hold_args -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
}
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_args -repair_tns 100 -verbose

# repair_timing -hold left endpoints with over 100 ps of setup slack below the
# margin in the engine (RSZ-0064, run 78), so each such endpoint gets a buffer
# at its own pin, for up to three rounds
set hold_buffers 0
for { set round 0 } { $round < 3 } { incr round } {
  # a search frees the paths of the one before, so names are kept
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set pins {}
  foreach name $names {
    set pin [get_pins $name]
    set setup [find_timing_paths -path_delay max -to $pin]
    if { [llength $setup] == 1 && [get_property [lindex $setup 0] slack] > 100.0 } {
      lappend pins $pin
    }
  }
  utl::info FLW 999 "eco: round $round, [llength $names] endpoints under the hold margin, [llength $pins] with setup to spare"
  if { [llength $pins] == 0 } {
    break
  }
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net $net -load_pins $pin \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_${hold_buffers}_net
    incr hold_buffers
  }
}
utl::info FLW 998 "eco: $hold_buffers buffers at endpoints that hold repair left"

# the endpoints that the repair left
if { [env_var_exists_and_non_empty ECO_HOLD_FIT_CELLS] } {
  set before $::fit_cells
  set unfitted [fit_hold_cells [hold_misses {} $fit_target] $::env(ECO_HOLD_FIT_CELLS) $fit_target $fit_setup_floor]
  utl::info FLW 954 "eco: [expr { $::fit_cells - $before }] delay cells fitted at hold endpoints, [llength $unfitted] left: $unfitted"
  report_worst_slack -max
  report_worst_slack -min
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# markers that the routed input kept: cells beside a supply marker move along
# their row, and the nets of every marker are routed again, as in
# make route-repair-viperfish_wbm
set marker_nets {}
if { [env_var_exists_and_non_empty ECO_MARKER_REPORT] } {
  source [file join [file dirname [info script]] route_markers.tcl]
  set markers [route_repair_markers $::env(ECO_MARKER_REPORT)]
  utl::info FLW 968 "eco: [llength $markers] route markers in $::env(ECO_MARKER_REPORT)"
  if { [llength $markers] > 0 } {
    lassign [route_markers_plan $markers $::env(ECO_MARKER_HALO) $::env(ECO_MARKER_MOVE)] marker_nets moves
    dict for { name shift } $moves {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setLocation [expr { $x + round($shift * $dbu) }] $y
      utl::info FLW 969 "eco: $name moved by $shift um"
    }
  }
}

# The fitted cells of ports at the west edge go east of the port registers'
# column. Legalized beside their registers, 250 of them filled x 0-10 um of
# run 119's engine, where the route around the old wires stalled at 1,975
# violations and a route of every wire along the old guides at 2,798, all but
# a few there (ECO_FIT_WEST_CLEARANCE, um from the core's west edge).
if { [env_var_exists_and_non_empty ECO_FIT_WEST_CLEARANCE] } {
  set clearance [expr { [[$block getCoreArea] xMin] + round($::env(ECO_FIT_WEST_CLEARANCE) * $dbu) }]
  set cleared 0
  foreach inst [$block getInsts] {
    if { [string match eco_fit_* [$inst getName]] } {
      lassign [$inst getLocation] x y
      if { $x < $clearance } {
        $inst setLocation $clearance $y
        incr cleared
      }
    }
  }
  utl::info FLW 937 "eco: $cleared fitted cells moved east of x [expr { $clearance / double($dbu) }] um"

  # The registers behind those cells follow them east (ECO_FIT_MOVE_ENDPOINTS).
  # With the cells alone at x 13 um, run 119's input nets ran from the pins
  # to the cells and back into the registers' column, where its route stalled
  # at 1,642 violations, and run 125's at 2,267 after three passes.
  if { [env_var_equals ECO_FIT_MOVE_ENDPOINTS 1] && [info exists fitted_endpoints] } {
    set moved 0
    foreach name $fitted_endpoints {
      set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
      lassign [$inst getLocation] x y
      if { $x < $clearance } {
        $inst setLocation [expr { $clearance + round(1.0 * $dbu) }] $y
        incr moved
      }
    }
    utl::info FLW 930 "eco: $moved registers of fitted endpoints moved east of their cells"
  }
}

# only new and resized cells move
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [unchanged $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set changed_insts [dict create]
set swapped 0
foreach inst [$block getInsts] {
  if { ![unchanged $inst] } {
    dict set changed_insts [$inst getName] 1
  } elseif { [lindex [dict get $placed_before [$inst getName]] 0] ne [[$inst getMaster] getName] } {
    incr swapped
  }
}
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $nets_before $name] } {
    incr new_nets
    continue
  }
  set moved [expr { [dict get $nets_before $name] ne [net_pins $net] }]
  if { !$moved } {
    foreach iterm [$net getITerms] {
      if { [dict exists $changed_insts [[$iterm getInst] getName]] } {
        set moved 1
        break
      }
    }
  }
  if { $moved && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 984 "eco: [dict size $changed_insts] new, resized or moved cells, $swapped threshold-voltage swaps in place, $rerouted nets unrouted, $new_nets new nets"

# A new cell that abuts an old one can take the access point of the old
# cell's pin, and the detailed route then stops with DRT-1231 on a net that
# the ECO did not touch. The engine's routes stopped so six times, each time at
# a scan flop beside a new delay cell. With ECO_UNROUTE_NEIGHBOURS, the signal
# nets of every cell within a site of a new or moved cell in its row are
# routed again.
if { [env_var_equals ECO_UNROUTE_NEIGHBOURS 1] } {
  set site [[lindex [$block getRows] 0] getSpacing]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours [dict create]
  foreach name [dict keys $changed_insts] {
    set box [[$block findInst $name] getBBox]
    if { ![dict exists $rows [$box yMin]] } {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry low high inst
      if { $high >= [$box xMin] - $site && $low <= [$box xMax] + $site
           && ![dict exists $changed_insts [$inst getName]] } {
        dict set neighbours [$inst getName] $inst
      }
    }
  }
  set neighbour_nets 0
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr neighbour_nets
      }
    }
  }
  utl::info FLW 936 "eco: [dict size $neighbours] cells beside new or moved ones, $neighbour_nets of their nets unrouted"
}

# The detailed route can stop with DRT-1231 at a pin of a net that the ECO did not touch. The
# router finds that pin's access again once the net has no wires, so ECO_UNROUTE_NETS names
# such nets.
set unroute_names [expr { [info exists ::env(ECO_UNROUTE_NETS)] ? $::env(ECO_UNROUTE_NETS) : "" }]
if { [info exists slew_reroutes] } {
  lappend unroute_names {*}$slew_reroutes
}
lappend unroute_names {*}[dict keys $marker_nets]
foreach name $unroute_names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 996 "eco: no net $name to unroute"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 997 "eco: $name unrouted by name"
}

# Every signal net with a pin inside one of the boxes of ECO_UNROUTE_BOXES
# (llx lly urx ury in um, four numbers a box) is routed again. Run 113's ECO
# put its clock-split buffers, hold buffers and delay cells among the port
# registers at the engine's west edge, and the route around the old wires
# kept 3,346 of its 3,549 violations after its third pass within x 0-20 um,
# y 0-40 um.
set box_nets 0
set box_values [expr { [info exists ::env(ECO_UNROUTE_BOXES)] ? $::env(ECO_UNROUTE_BOXES) : "" }]
if { [llength $box_values] % 4 != 0 } {
  utl::error FLW 978 "eco: ECO_UNROUTE_BOXES holds [llength $box_values] numbers, not four a box"
}
foreach { llx lly urx ury } $box_values {
  set llx [expr { round($llx * $dbu) }]
  set lly [expr { round($lly * $dbu) }]
  set urx [expr { round($urx * $dbu) }]
  set ury [expr { round($ury * $dbu) }]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in { POWER GROUND } } {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { $found && $x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury } {
        odb::dbWire_destroy [$net getWire]
        incr box_nets
        break
      }
    }
  }
}
utl::info FLW 977 "eco: $box_nets nets with a pin in ECO_UNROUTE_BOXES unrouted"

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
log_cmd write_db $::env(RESULTS_DIR)/6_eco_grt.odb
if { $::env(ECO_STAGE) eq "repair" } {
  exit
}

# Routed around the old wires, the detailed route stopped with DRT-1231 at
# pins that wires of untouched neighbours had closed off (runs 59, 88 and 89).
# With ECO_REROUTE_ALL = 1 every signal wire goes, and the detailed route
# follows a new global route of the whole block, which moved the paths that
# the repair had judged (run 88). With ECO_REROUTE_ALL = guides every signal
# wire goes too, but the detailed route follows the guides of the block's own
# global route and of the incremental one above.
if { $::env(ECO_REROUTE_ALL) ni { 0 1 guides } } {
  utl::error FLW 993 "eco: ECO_REROUTE_ALL is $::env(ECO_REROUTE_ALL), not 0, 1 or guides"
}
if { $::env(ECO_REROUTE_ALL) ne "0" } {
  set unrouted 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  utl::info FLW 994 "eco: every signal wire removed, $unrouted nets"
}
if { $::env(ECO_REROUTE_ALL) eq "1" } {
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
}

# the detailed route took about 20 GB on the slice, and other routes share
# the machine, so it starts only once ECO_ROUTE_MEMORY GB are free
while 1 {
  set meminfo [open /proc/meminfo]
  regexp {MemAvailable:\s+(\d+) kB} [read $meminfo] -> available
  close $meminfo
  if { $available >= $::env(ECO_ROUTE_MEMORY) * 1048576 } {
    break
  }
  utl::info FLW 986 "eco: [expr { $available / 1048576 }] GB available, the detailed route waits for $::env(ECO_ROUTE_MEMORY)"
  after 180000
}

# detailed route with the flow's own arguments
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# the markers are written every ECO_DRC_STEP passes as well, so that a route
# that stalls shows where
append_env_var additional_args ECO_DRC_STEP -drc_report_iter_step 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log] $additional_args -verbose 1]
log_cmd detailed_route {*}$route_args

# rerouted nets can break the antenna rules again
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set iteration 0
  while { [check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 985 "eco: the design has unrouted nets"
}

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
