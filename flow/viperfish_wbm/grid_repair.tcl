# Run 99 was placed and routed before pdn_orphans.tcl took out the pads that
# pdn_margin.tcl leaves on their own and the mesh slivers at the core's edge,
# so a filled database of it gets that step here and the final report and GDS
# are written again (make grid-repair-viperfish_wbm).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file dirname [info script]]/pdn_orphans.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
