# the platform gives M8 and M9 no resistance, and the top's supply mesh is
# on them, so the final report's IR analysis stops on PSM-0021. The
# resistance is the extraction rules'; the capacitance is M7's, since no
# signal runs on M8 or M9.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# nets named after instances (the trunk's) and ports on nets of other names
# make a netlist that does not read, so the final database is renamed first
set ::net_names_in_session 1
source $::env(PROJECT_ROOT)/scripts/net_names.tcl
