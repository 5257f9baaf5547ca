source $::env(FLOW_ROOT)/common/pre_global_route.tcl

# the margins north and south of the partitions have no rows, and the router
# ran 1,521 of the top's long nets east and west along them on M2 and M4
# (157 mm in run 73). One such wire over the engine reached 7.6 kohm and
# 1.1 ns of slew at SS. The lower layers are blocked in the margins beside
# the partitions, so that the long nets take M6 and M7 there as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set west ""
set south [$core yMin]
set north [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni {wbm_slice wbm_engine} } {
    continue
  }
  set box [$inst getBBox]
  if { $west eq "" || [$box xMin] < $west } {
    set west [$box xMin]
  }
  set south [expr { min($south, [$box yMin]) }]
  set north [expr { max($north, [$box yMax]) }]
}
if { $west eq "" } {
  utl::error FLW 958 "margin blockage: no partition found"
}
set gap [expr { round(0.5 * $dbu) }]
set bands [list [list [$die yMin] [expr { $south - $gap }]] [list [expr { $north + $gap }] [$die yMax]]]
set tech [ord::get_db_tech]
foreach name { M1 M2 M3 M4 M5 } {
  set layer [$tech findLayer $name]
  foreach band $bands {
    lassign $band low high
    odb::dbObstruction_create $block $layer $west $low [$die xMax] $high
  }
}
utl::info FLW 959 [format "margin blockage: M1 to M5 from x %.1f um, below %.2f um and above %.2f um" \
  [expr { $west / double($dbu) }] [expr { ($south - $gap) / double($dbu) }] [expr { ($north + $gap) / double($dbu) }]]
