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
