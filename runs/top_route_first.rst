Top global route over the partitions
====================================

Runs 55 to 58 took the top of the frozen RTL (be36e1c) from synthesis towards
GDS. Runs 55 and 56 read the views of the routed slice of run 48 (168 um) and
the routed engine of run 49, and ran with the die of 1044 um; runs 57 and 58
read the views of the slice of run 54 on the frozen outline, with the die of
1056 um.

Capacity of M6 over a partition
-------------------------------

Run 55 drew the R2T generator into the top region (commit 16a4aa2), placed at
+12.0 ps and reached global routing after its tree, where it overflowed as run
51 had: 7,481 gcells after five rounds, over the eastern halves of
``u_slice0`` and ``u_slice1``. It was stopped after 15 rounds.

The gcell grid of run 51 showed why. Over a partition every gcell of M6 had
9 tracks, and 5 of them were taken before any net was routed, while over the
channels only 1 was (the 0.05 derating). Over a partition the top has no
other horizontal layer, so about 900 tracks of M6 were left across the 130 um
height, where 680 to 880 nets cross the slices. The resources that the router
reports at its start tell the cause, in sessions from run 51's tree database
with 0 rounds:

==========================================================  ===============  ===============
session                                                     M5 resources     M6 resources
==========================================================  ===============  ===============
partition abstracts as written (M1 to M5 obstructed)        806,488          2,112,791
abstracts without their M5 obstruction                      2,732,751        3,886,225
M5 obstruction as a ring of 1 um, and the top's own         806,264          3,833,761
obstruction on M5 inside the ring
no partition instances                                      --               full, 1 a gcell
                                                                             derated
==========================================================  ===============  ===============

The router takes a block's own obstruction on M5 to block most of the layer
above it as well, which an obstruction of the top's on the same layer does
not do. The top therefore reads copies of the partition abstracts in which
the M5 obstruction is a ring of 1 um at the outline (``scripts/top_abstract.tcl``,
written by ``make views-NAME`` as ``NAME_for_top.lef``), and its floorplan
blocks M5 inside each ring (commit 00145f5). The ring keeps the partitions'
M5 pins at the edge inside their own obstruction. Sign-off and the hand-off
keep the abstracts as written. On run 51's placement this routed globally
with no overflow after 17 rounds, where the same placement had 992 gcells
left after 25.

Run 56 is run 55 with the ring. Its global route converged to no overflow
(306, 116 and 5 gcells after 5, 10 and 15 rounds), with M6 at 13% of its
capacity. The repair that follows found 406 slew violations and put 371
buffers on the long wires, over the partitions, and its legalization failed::

  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  [INFO DPL-0034] Detailed placement failed on the following 204 instances:
  [ERROR DPL-0036] Detailed placement failed.

The flow calls that legalization with the placer's stock reach, 27 um. The
top's own reach (90 um, the distance from the middle of a slice to the next
channel) now applies there as well (``GRT_DETAIL_PLACEMENT_ARGS``, commit
16a4aa2).

Clock trunk
-----------

The worst path of runs 55 and 56 after the tree was ``bw1_ready`` into
``u_slice1`` at -160.4 ps. A session on the tree's database with the top's
wire estimate showed the top region's registers at 998 ps and the pin of
``u_slice1`` at 481 ps, 517 ps apart where the trunk had set 427 ps (the
slice's latest register behind its pin). The repair after the tree had put
long-wire buffers on the trunk's nets to the top region (``wire7763``,
``max_length7764`` and ``wire7760``, about 100 ps in all) after the balance
had been measured. The trunk's nets are now kept from that repair (commit
16a4aa2).

Run 57 also balanced the trunk to the partitions' mean register arrival
(268 ps behind the slice's pin at the slow corner, 306 ps behind the
engine's) instead of the latest register (421 and 424 ps). The mean is what
the partitions' port budgets refer to, and setup at ``bw_ready`` would have
gained about 150 ps. At the fast corner the top's registers then came too
early for the ``tcp`` and ``bw`` port nets, which meet the slice pins
directly: hold repair found 688 endpoints (worst -54.4 ps at
``u_slice3/tcp_data[19]``), and its buffers, over the slices, failed to
legalize. The trunk was returned to the latest register, which trades that
hold for setup at ``bw_ready``.

Run 58 is run 57's placement with that trunk:

==============================  ==========  ==========  ==========
figure                          run 55      run 56      run 58
==============================  ==========  ==========  ==========
die (um)                        1044        1044        1056
placement repair, setup (ps)    +12.0       +12.0       +10.7
tree repair, setup (ps)         -160.4      -160.4      -121.1
worst endpoint after the tree   bw_ready    bw_ready    bw_ready
tree repair, hold buffers       2,089       2,089       549
global route rounds             stopped     18          about 25
global route overflow           7,481       0           0
==============================  ==========  ==========  ==========

Run 58, global and detailed route
---------------------------------

The global route of run 58 converged to no overflow after about 25 rounds.
Its repair legalized every buffer with the reach of 140 um (34 had failed at
90 um), ended setup at -228.6 ps (``u_slice1/bw_ready``, 155 endpoints) and
met hold with 1,140 more buffers::

    final |     112 |     642 |       77 |      2 |    10 |    -0.0% | -228.600 |    -7049.8 |   -10011.4 |    155 | u_slice1/bw_ready
    final |       0 |    1140 |            0 |    +0.1% |  10.039 |   0.000 | bw0_addr[35]

Setup fell by about 100 ps from the tree's step at the same endpoint, so the
trunk balance, measured with the M6 and M7 estimate, does not hold once the
router assigns the clock nets their layers (the platform allows clock wires
from M4 up). Sessions on the tree's database of run 58, with the global
router's parasitics and no repair, read the latest rising arrival of ``clk``
at the slow corner at each partition pin and at a register of the top region
(``u_event_queue/arriving_entry[0][1]``), in ps:

=================================  ========  ========  ========  ========  ========  ===========
parasitics                         u_slice0  u_slice1  u_engine  u_slice2  u_slice3  top region
=================================  ========  ========  ========  ========  ========  ===========
placement, M6 and M7 estimate      592.3     566.2     586.9     593.8     579.2     991.3
global route, clock on M4 to M7    609.8     580.8     661.7     664.4     646.4     1060.9
global route, clock on M6 and M7   608.7     577.5     610.1     609.1     591.1     1015.5
=================================  ========  ========  ========  ========  ========  ===========

With the clock nets held to M6 and M7 the pins spread over 33 ps instead of
84 ps, and each stands 405 to 438 ps before the top region's register against
the 421 to 424 ps of the views. The top's clock nets now route on M6 and M7
(``MIN_CLK_ROUTING_LAYER``), which no run has yet taken to detailed routing.

Detailed routing (eight threads, 13.7 GB) was slow to converge and had not
ended at the landing:

=====  ==========
pass   violations
=====  ==========
0      11,519
1      4,953
2      4,861
3      2,767
4      2,540
5      2,399
8      2,192
11     1,682
=====  ==========

Every violation of pass 5 lies between x = 25 and 50 um, in the top region
beside the memories, where the R2T generator and the event queue were drawn
into one 30 um band (1,081 end-of-line keep-outs, 646 shorts, 220 spacing,
mostly on M2 to M4). The band is too crowded for the drawn cells; the draw
must spread them over the whole region, or leave the R2T generator where
the placer put it. The top therefore has no routed database, GDS or sign-off
run yet.

First flat timing, with the top estimated
-----------------------------------------

``scripts/flat_timing.tcl`` ran on the final netlists and extracted SPEF of
the slice (run 54, read four times by ``read_spef -path``) and of the engine
(run 49), and on the top's netlist after the global route of run 58 with the
global router's parasitics (``estimate_parasitics -global_routing
-spef_file``). The top's wires are therefore estimates, and the memories rest
on their typical views. Worst slack of the paths through each port group, in
ps, setup at SS and hold at FF in mission mode:

=========  ===========  ===========  ===========  ===========  ============
group      u_slice0     u_slice1     u_slice2     u_slice3     check
=========  ===========  ===========  ===========  ===========  ============
tcp        +124.9       +92.8        +129.1       -25.1        setup
           -26.8        +24.4        -46.9        -14.8        hold
bw         -30.4        -48.8        -18.3        -42.0        setup
           -9.7         +40.4        -29.9        -14.3        hold
lk         +484.3       +439.3       +548.9       +467.3       setup
fl         +511.6       +253.4       +554.7       +531.5       setup
cfg        -84.4        +48.4        +336.2       +369.5       setup
           +117.7       +9.7         -61.1        -52.9        hold
evt        +514.8       +296.8       +643.3       +714.5       setup
           +17.2        +37.6        -53.6        -43.8        hold
scan       +52.8        +447.8       +325.7       -51.2        setup
           -1.0         -105.5       +33.6        +33.6        hold
=========  ===========  ===========  ===========  ===========  ============

The engine's groups read setup +439.3 (lk), +253.4 (fl), +162.5 (tp),
+158.3 (tev), -93.2 (cfg), +11.5 (ho) and +27.3 (rel) at SS, and its paths
inside miss by -142.3 ps, as its own sign-off of run 49 did. In shift mode at
SS every path has over 5 ns of setup. The registers on the two sides of each
boundary are 79 to 192 ps apart (the script's skew section at SS and FF),
against the 30 ps of the plan:

==========  ==========  ==========
partition   SS (ps)     FF (ps)
==========  ==========  ==========
u_engine    +131.7      +122.8
u_slice0    +146.5      +79.2
u_slice1    -185.3      -129.0
u_slice2    -192.0      -104.7
u_slice3    -179.2      -97.7
==========  ==========  ==========

The lookup and fill groups, which carry the plan's long boundary, have 250 to
550 ps to spare in every placement. The misses are on the groups that meet
the top's own registers and ports (``bw``, ``cfg``, ``tcp``, ``evt`` and the
scan links), and they follow the clock offsets above rather than the wires.
The port budgets are therefore not rebudgeted on this run. The one rebudget
waits for flat timing on the routed top with extracted parasitics and a trunk
that holds its balance after routing.
