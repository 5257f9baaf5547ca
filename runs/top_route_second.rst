Top, second route
=================

Run 58 left the top with 1,682 detailed-route violations, all in the band of
the top region into which the R2T generator and the event queue had been
drawn. Commit 2f4a1da spreads those cells evenly by rank over the band east
of the bitmap instead of scaling them by position, and runs 60, 63 and 64
took the top from that placement. The databases and logs of these runs were
lost when the machine was replaced, so the figures below are those written
down while the runs were read, and no further figure can be taken from them.

Run 60, placement to global route
---------------------------------

Run 60 (variant ``t2``, flow of commit 2f4a1da, trunk balanced to the latest
register behind each partition pin) reached global routing.

==================================================  ==============  ==============
figure                                              run 58          run 60
==================================================  ==============  ==============
densest 4 x 10 um bin beside the bitmap's pins       95 to 107%      81%
setup at SS after the tree                          --              -120.2 ps
hold buffers after the tree                         --              532
global route overflow                               0               0 [1]_
setup at SS after the repair at global route        -228.6 ps       -231.8 ps
hold buffers in that repair                         --              130
==================================================  ==============  ==============

.. [1] After 24 extra iterations.

The worst path after the repair ends at ``g_far[3].u_cfg_west/out_data[14]``,
which the placement estimate had read at +291.6 ps. The swing was not
explained before the run ended.

The incremental global route after the repair then spent 42 minutes on five
gcells and stopped the run::

  [ERROR GRT-0232] Routing congestion too high.

The gcells lie at x = 238 to 239.4 um, y = 101 to 104 um and at x = 421.8 um,
y = 28.5 um, at the east edges of slices, where the partitions' 1 um M5 ring
and the top's M5 to M8 via stacks onto their last strap pair leave a
capacity of 3 tracks. Commit 6c6e6cd gives the top
``GRT_INCREMENTAL_ALLOW_CONGESTION``, which appends ``-allow_congestion`` to
``global_route -end_incremental`` in ``flow/common/pre_global_route.tcl``.
The overflowed gcells then go to the detailed router, and the congestion
report of each incremental route still lists them.

Two ways to widen those gcells were weighed and not applied. Connecting the
top's grid to the partitions with ``-max_rows 2`` shrinks the M6 pads from
1.5 um to 0.13 um but adds about 14 ohm a stack, which is 0.5% of drop in a
slice and 0.8% in the engine against 0.5% allowed, and ``-max_rows 6``
gains only about 0.2%. A narrower M5 ring (``PARTITION_M5_RING``) needs the
top again from its floorplan. ``pdngen -ripup`` followed by the grid script
rebuilt the grid identically on a placed database, so a change to the grid
alone can restart from placement.

Run 63, trunk balanced to the mean arrival
------------------------------------------

Run 63 (variant ``t3``) built the tree with ``TRUNK_BALANCE=mean``, which
balances each partition pin to the partition's mean register arrival
(``NAME_slow_clock.txt`` of the views, 267.9 ps in the slice and 305.6 ps in
the engine at SS) instead of the latest register (420.7 ps in the slice). It
stopped after the tree.

================================  ======================  ======================
figure after the tree             run 60 (latest)         run 63 (mean)
================================  ======================  ======================
partition pin taps at SS          --                      -12.2 to +14.5 ps
setup at SS                       -120.2 ps               -163.4 ps
worst setup endpoint              ``u_slice1/bw_ready``   ``u_free_pages/summary[52]/SI``
hold at FF before repair          --                      -59.6 ps (708 endpoints)
hold buffers                      532                     2,525
hold at FF after repair           met                     -29.9 ps
================================  ======================  ======================

The worst hold endpoint before repair was ``u_slice3/tcp_data[19]``, and
after it ``u_slice3/bw_ready``. These inputs meet the slice pins directly
over the partitions, where the top has no rows and so cannot place a hold
buffer. Balancing to the mean arrival therefore needs the partitions to take
hold on their direct top-port inputs, by a minimum input budget, which
belongs to the one rebudget.

Run 64
------

Run 64 repeated the global route of run 60 with the incremental route
allowed to leave congestion. It was running when the machine was replaced
and left no figures.

Not checked
-----------

No run here reached detailed routing, so the top still has no routed
database, GDS or sign-off run, and the boundary skew on routed clock nets is
not known.
