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

# routing layers and their adjustments as in the flow's global route
source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -start_incremental

# parasitics: the SPEF is one extraction, so every corner reads the same
# file. Nets that the repair changes are estimated from placement. The global
# routes kept in a detail-routed database are incomplete, so estimates and
# buffer trees from them failed (RSZ-0074), and estimating all nets first
# discards the SPEF.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
}
est::set_parasitics_src placement

# port buffers
# the scan chains are stitched after the flow buffers its ports, so the last
# flop of each chain drives its scan_out pin directly. A port that meets one
# buffer or hold delay cell (HB) keeps it.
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
utl::info FLW 983 "eco: $port_buffers port buffers, $gates_resized clock gates to $::env(ECO_GATE_CELL)"

set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators

repair_design_helper

# the ECO repairs every failing endpoint, not only the flow's share of them
repair_timing_helper -setup -repair_tns 100
repair_timing_helper -hold -repair_tns 100
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# only new and resized cells move
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name] \
    && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed_before $name] \
    || [dict get $placed_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    dict set changed_insts $name 1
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
utl::info FLW 984 "eco: [dict size $changed_insts] new, resized or moved cells, $rerouted nets unrouted, $new_nets new nets"

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb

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
