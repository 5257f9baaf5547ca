First detailed route of the slice
=================================

Run 28 took the slice of commit 8b90115 in the 168 um outline from synthesis
to detailed routing, at six threads. It was the first slice run in that
outline to reach the router.

Up to global routing
--------------------

==========================  ==========  ===========  ==========
stage                       WNS (ps)    TNS (ps)     hold (ps)
==========================  ==========  ===========  ==========
placement repair            +11.1       0            +11.8
clock tree and repair       -40.1       -57.7        +4.2
global route and repair     -29.2       -129.5       -1.5
==========================  ==========  ===========  ==========

The tree repair added 2,800 hold buffers, the global-route repair 182 more.
Global routing ended with no overflow, at 57% of M2, 46% of M3, 36% of M4 and
8% of M5.

Detailed route
--------------

The first pass took 46 minutes and left 29,736 violations, almost all on M2
and M3::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0      0    405      0    252      0
  EOL                  0      0   1561      0    350      0    284      0     27
  Metal Spacing       42      0    816      0   2642      0    987      0    165
  Recheck             14      0   3759      0   2455      0    563      0     52
  Short                0      1   2833    129    949     23    760     21     80
  eolKeepOut           0      0   7863      0   1224      0   1371      0    108

The second pass was at 80% with 12,331 violations after 59 minutes, with
21.5 GB of memory in use. At that rate the route would not end within the
session, and it was left running without a result to record.

The layer use shows the cause to follow up. After the first pass M2 held
114 mm of wire, M4 124 mm and M5 only 20 mm, so the lowest routing layer, which
also carries the cells' pin access, holds most of the violations while M5 is
nearly empty. The adjustments in ``flow/common/pre_global_route.tcl``
(0.25 on M2 down to 0.1 on M5) were chosen for global routing to converge.

A global route alone (no repair) on the same clock-tree database, with 0.45 on
M2, 0.3 on M3, 0.1 on M4 and 0.05 on M5, converged with no overflow after 46
extra iterations and moved wire from M2 to M4 and M5:

=====  ==================  ==================
layer  demand, run 28      demand, 0.45 on M2
=====  ==================  ==================
M2     235,811             182,732
M3     277,733             269,044
M4     181,106             231,999
M5     36,914              59,147
=====  ==================  ==================

That set is the candidate for the next detailed route, with a lower placement
density if M2 still carries most violations. It is not yet in the flow, since
neither a detailed route nor the engine's global route has run with it.
