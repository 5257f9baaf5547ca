# until the top has its own tree, each partition's clock pin is modelled as
# arriving early by the insertion delay that its view states, as the top tree
# will offset it, so its registers line up with the top's ideal clock.
proc view_tree_delay { lib kind } {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([-0-9.]+)"}
  if { ![regexp [string map [list KIND $kind] $pattern] $text -> value] } {
    utl::error FLW 971 "no $kind clock tree path in $lib"
  }
  return $value
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {wbm_slice wbm_engine} } {
    continue
  }
  set view $::env(PARTITION_BUILD)/$master/results/asap7/$master/base/$master
  set late [view_tree_delay ${view}_slow.lib max]
  set early [view_tree_delay ${view}_fast.lib min]
  set_clock_latency -max [expr { -$late }] [get_pins [$inst getName]/clk]
  set_clock_latency -min [expr { -$early }] [get_pins [$inst getName]/clk]
  utl::info FLW 972 "[$inst getName]: clock pin modelled $late ps (slow) and $early ps (fast) early"
}
