source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GRT_ODB)

# the level's constraints in force, not the ones written with the database:
# run 78's database carries the rebudget's negative input minimums
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# setup at slow, hold at fast
foreach { side corner } {max slow min fast} {
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene $side]
  set total [sta::total_negative_slack_scene_cmd $scene $side]
  puts "grt timing: $side $corner worst [ps $worst] ps, total [ps $total] ps"
}
puts "grt timing: endpoints under 0, setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
puts "grt timing: slew violations [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
report_check_types -max_slew -violators

if { [info exists ::env(GRT_PATHS)] } {
  source $::env(GRT_PATHS)
}
