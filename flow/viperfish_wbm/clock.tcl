source $::env(FLOW_ROOT)/common/clock.tcl

# the top has rows only in its own region and the channels, so a buffer that
# the tree builder puts over a partition can be up to 125 um (half the
# engine's width) from a legal site. The flow legalizes the tree with the
# stock reach of 27 um, so every call in this step gets the top's own reach.
if { [info commands ::detailed_placement_stock] eq "" } {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement { args } {
    ::detailed_placement_stock -max_displacement {140 30} {*}$args
  }
}
