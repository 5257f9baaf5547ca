# the platform estimates clock wires at 51 ohm/um, but the tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# memories come off their clock net before the tree is built. Left on, the tree
# builder gives them a macro tree of their own that runs well ahead of the
# registers. post_cts.tcl hangs each one on the leaf net of the nearest
# register of its old net, so it is clocked with its own logic.
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    continue
  }
  set net [$pin getNet]
  set registers {}
  foreach sink [$net getITerms] {
    if { [string match SDFH* [[[$sink getInst] getMaster] getName]] } {
      lappend registers [$sink getInst]
    }
  }
  lappend ::memory_clocks [list $pin $net $registers]
  $pin disconnect
}
utl::info FLW 971 "clock: [llength $::memory_clocks] memory clock pins taken off the tree"

source $::env(FLOW_ROOT)/common/gate_split.tcl
detailed_placement
