# the port's driver (BUFx2 in the SDC) drove the long wire to the tree's root,
# 99 ps at the slow corner. A BUFx12 just inside the pin now takes that wire.
# It goes in after the tree, since the tree builder skips a net that a buffer
# already drives (CTS-0105).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr { round(1.5 * $dbu) }]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set x [expr { min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) / double($dbu) }]
set y [expr { min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) / double($dbu) }]
insert_buffer -net clk -buffer_cell BUFx12_ASAP7_75t_L -buffer_name clk_port_buffer \
  -net_name clk_port_root -location [list $x $y]

# a level with memory columns keeps its tree nets inside the channels and
# hangs each memory on the leaf nearest its pin (clock_channels.tcl)
if { [env_var_equals CLOCK_CHANNELS 1] } {
  source $::env(FLOW_ROOT)/common/clock_channels.tcl
} else {
  # memories onto the register tree, each on the leaf net of the nearest
  # register that shared its clock net before the tree and whose leaf carries
  # no other memory. The two context memories of an engine stack took one leaf,
  # 149 ps at SS with both pins 43 um apart, and set the worst setup and hold
  # paths (run 53).
  set memory_leaves {}
  foreach entry $::memory_clocks {
    lassign $entry pin net registers
    set box [$pin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set leaf $net
    set nearest ""
    foreach register $registers {
      set candidate [[$register findITerm CLK] getNet]
      if { [lsearch -exact $memory_leaves [$candidate getName]] >= 0 } {
        continue
      }
      lassign [$register getLocation] rx ry
      set distance [expr { abs($rx - $x) + abs($ry - $y) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
        set leaf $candidate
      }
    }
    if { $nearest eq "" } {
      utl::error FLW 973 "clock: no free register leaf for [[$pin getInst] getName]"
    }
    $pin connect $leaf
    lappend memory_leaves [$leaf getName]
    utl::info FLW 972 "clock: [[$pin getInst] getName] on [$leaf getName]"
  }
}

if { [info exists ::env(CLOCK_TREE_MAX_LOADS)] } {
  source $::env(FLOW_ROOT)/common/tree_split.tcl
}

source $::env(FLOW_ROOT)/common/scan_leaf_order.tcl

# port budgets follow the built tree, so the tree step's own repair is skipped
# and timing is repaired here against the level's constraints, read again with
# the tree marked as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# the cloned gates load the enable nets
repair_design_helper
repair_timing_helper
detailed_placement
