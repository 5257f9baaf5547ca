# rails and M5 straps feed the top's own cells, an M8 and M9 mesh spans the die,
# and stacked vias join the mesh to each partition's M5 supply pins.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Run 73 dropped 9.7% at the engine with M8 and M9 straps every 21.6 and 20 um
# a rail, most of it spreading from the bumps through the mesh. Straps every
# 10.8 and 10 um left an estimated 3.4% on run 86, every 5.4 and 5 um 2.2%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# pdngen's default cut spacing breaks the deck on V6 and on V8. A stack from
# M5 to an M8 strap took the strap's 1.6 um on M6, over the deck's 0.64 um
# (M6.W.2, run 73), so each stack has six rows of cuts at most.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: the mesh drops onto their M5 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {wbm_slice wbm_engine} \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

# top memories: M4 supply pins under M5 straps. The halo follows the rows'
# keep-out, so that the rows above and below a memory keep their rails.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} \
  -orient {R0 R180 MX MY} -halo {2.0 0.54 2.0 0.54}
add_pdn_connect -grid memories -layers {M4 M5}
