if { [env_var_exists_and_non_empty LEVEL_ECO_TCL] } {
  source $::env(LEVEL_ECO_TCL)
}
source $::env(FLOW_ROOT)/common/report_place.tcl
