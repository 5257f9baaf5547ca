Partition supply grid without core M4 straps
============================================

The first slice floorplan used the plan's grid of M1 and M2 rails with M4 and M5
straps. Power grid generation stopped on it, with the placeholder slice netlist
(3 memories, 542 flops), so no placement followed.

::

  [WARNING PDN-0178] Remaining channel (1.0800, 3.5010) - (106.9200, 4.8690) on M2 for nets: VDD, VSS
  [WARNING PDN-0178] Remaining channel (1.0800, 14.3010) - (106.9200, 15.6690) on M2 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

Each band is 1.37 um tall and centred on an M4 strap pair. The rails run
parallel to M4, so they can reach the M5 straps only through stacked vias, and
the via landings on M4 cannot sit within spacing of a strap. Straps of 0.216 um
and of 0.12 um set over rails of their own net failed alike.

The core grid now feeds the rails straight from the M5 straps (0.12 um wide,
5.4 um pitch), which also form the partition's supply pins. M4 carries supply
only inside the memories, whose M4 rails join the M5 straps through a macro grid.

=====================  ==================  ===================
grid                   PDN result          placement reached
=====================  ==================  ===================
M1/M2 rails, M4 + M5   PDN-0179, 12 bands  no
M1/M2 rails, M5        clean               detailed placement
=====================  ==================  ===================

Via spacing and the drop across the grid were not checked, since neither level
is routed yet.
