Placement congestion and global routing
=======================================

Every earlier global placement ran in the placer's routability mode, and every
one stopped at a density overflow of 0.19, where the mode gave up and went back
to its least congested snapshot. On the slice (e2f94e8) its own estimate never
fell below a weighted congestion of 1.14::

  [INFO GPL-0042] Number of overflowed tiles: 13356 (21.07%)
  [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1498
  [INFO GPL-0054] No improvement in routing congestion for 3 consecutive iterations (limit is 3).
  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The engine's estimate stayed at 1.30 to 1.33 in the same way. The inflation the
mode added was 1.1% of the cell area, so the placement it left was nearly the
plain one, and the mode took 913 of the slice's 1,216 iterations.

Congestion map
--------------

The global router was run on that slice placement (after its first clock tree)
with the platform's flat adjustment of 0.25 on M2 to M5. Its first pass left
157 overflowed gcells, in two groups:

- clock root nets of the 16 staging entry gates, all placed near
  (44-72, 24-27) um, with a usage of up to 211 against a capacity of 16 in one
  gcell row. These went away once the tree builder's rules were relaxed.
- signal nets of ``u_header`` and the ``low_wdata`` bus in front of the east
  memories' pin face, x 103 to 120 um and y 83 to 95 um, horizontal, with up
  to 20 tracks wanted against 11 to 18. The placer had filled the pin mouth
  with logic.

After its extra iterations the router ended with no overflow::

  M2   382822  195018  50.94%   0 / 0 / 0
  M3   550201  224972  40.89%   0 / 0 / 0
  M4   421758  157290  37.29%   0 / 0 / 0
  M5   405448   44542  10.99%   0 / 0 / 0

So the placement was routable, and the 0.19 was the placer's own estimate, not
a routing overflow.

Fixes
-----

- ``GPL_ROUTABILITY_DRIVEN = 0``. Global placement then took 138 s on the
  slice and 93 s on the engine, against 279 s and 118 s.
- Soft placement blockages 5 um deep in front of the slice memories' pin faces
  (``pin_face_blockage`` in ``flow/common/floorplan_util.tcl``). The placer
  keeps the strip empty, and the rows stay, so the keep-out check is unchanged.
  On the engine the same 4 um strips on both faces of each 18 um bank channel
  made the IO-free global placement diverge (HPWL from 4.3e5 to 6.1e6 um,
  overflow stuck at 0.45 for 2,300 iterations), so the engine has none.
- Per-layer adjustments in ``PRE_GLOBAL_ROUTE_TCL`` rather than at the
  floorplan, where the placer would read them. Cell padding was not added,
  since the map showed no spread hotspot of pin density.

The first per-layer set (0.5, 0.35, 0.25 and 0.15 on M2 to M5) did not
converge. On the clock-tree databases of runs 22 and 23 the router ran seven
rounds of 30 extra iterations on the slice and three on the engine in 50
minutes, disabling clock rules on the way (GRT-0273), and both runs were
stopped. With 0.25, 0.2, 0.15 and 0.1, none beyond the platform's flat value,
the slice routed in 15 minutes, 7 of them in pin access:

  ===  ======  ======  =======
  lay  supply  demand  usage
  ===  ======  ======  =======
  M2   377511  225197  59.65%
  M3   563725  273895  48.59%
  M4   470330  182374  38.78%
  M5   456983   44174   9.67%
  ===  ======  ======  =======

with no overflow, 532,634 um of wire and no antenna violation
(``ANT-0002 Found 0 net violations``). Its repair at global route ended at
-24.2 ps of setup on the output port ``fl_count[9]`` and added 468 hold
buffers, leaving hold within the 10 ps margin.

The engine did not route with the relaxed set either. After pin access the
router ran three rounds of 30 extra iterations over 50 minutes (GRT-0273 on
the way) and the run was stopped. Its report at the 20th iteration of the
third round listed over 10,000 overflowed gcells (the report's cap), all but
331 of them horizontal, spread over every part of the block rather than in a
hotspot. The memories obstruct M1 to M4, and the engine's eight 256x128s stand
84 um tall along the whole north edge, so M5, which runs vertically, is the
only layer over 44% of the core. Every east-west net (the west slice and
task ports, the east slice ports, the crossbar between them) then has to pass
on M2 and M4 through the 44 um south band or the 18 um bank channels. That is
a floorplan limit, and no adjustment on M2 to M5 removes it. It needs either
horizontal capacity over the memories (a layer above M5 for the partition,
which the specification's M1 to M5 rule does not allow) or a floorplan that
leaves east-west corridors between the bank columns, such as memories placed
in two rows with a horizontal channel, and it is open.
