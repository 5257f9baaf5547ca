Top, eighth route: the first routed top of the present RTL
===========================================================

Run 96 had brought the top's detailed route down to one violation by its
31st pass, but the router writes its database only at the end, and it was
still running at the landing (record "Top, seventh route"). Run 99 starts
from run 96's global-route database (RTL of commit a1a9ce4, band spread of
commit 2c18b5d) and ends the detailed route after 23 passes
(``DETAILED_ROUTE_END_ITERATION``), on ten threads as before. The partitions
are the slice's ECO of run 95 and the engine's ECO of run 88.

Detailed route
--------------

The passes repeated run 96's counts exactly (13,375, 6,238, 6,721, 1,708 and
on to 3 after the 22nd), so the route is repeatable at a pinned thread
count. It wrote its database after 3 h 21 min, at a peak of 20.3 GB, with
two markers left, both beside the supply via stack at x = 50.0 um::

  violation type: Metal Spacing
        srcs: net:u_r2t_gen/_1196_ net:VSS
        bbox = (50.0250, 88.5430) - (50.0400, 88.5770) on Layer M3
  violation type: Short
        srcs: net:VDD net:u_event_queue/_415_
        bbox = (50.1270, 87.7330) - (50.1300, 87.7670) on Layer M3

``make route-repair-viperfish_wbm`` (``flow/viperfish_wbm/route_repair.tcl``)
moves the cells that meet those nets beside each marker by 0.54 um along
their row, away from the stack, and routes their nets again from fresh global
routes::

  [INFO FLW-0979] route repair: u_r2t_gen/_2490_ moved by 0.54 um
  [INFO FLW-0979] route repair: u_event_queue/_771_ moved by 0.54 um
  [INFO FLW-0975] route repair: u_r2t_gen/_1196_ unrouted    (5 nets)

The router's first pass over the routed database took 20 min on ten threads
and counted 255 violations, where the five nets alone cannot account for so
many, so the step was stopped to give the machine to sign-off. It was started
again on a copy at three threads and had not finished at the landing. Run
99's final database therefore holds the two markers, and whether the repair
clears them is not known.

Supply pieces
-------------

The flow's final report stopped in its IR analysis::

  [WARNING PSM-0038] Unconnected shape on net VDD at (71.727um, 135.253um) - (71.817um, 135.287um), layer: M3.
  [ERROR PSM-0069] Check connectivity failed on VDD.

Sign-off's grid check found the same, 511 shapes cut off on VDD and 565 on
VSS. All lie in the north and south margins. ``pdn_margin.tcl`` takes the
vias of the supply stacks out beside each partition pin, but pdngen had
padded each stack with DRCFILL shapes on the layers between its vias, and
those pads stayed. The floorplan of run 96 already had them (540 on VDD),
so every run since the margin rows were added (run 86) carried them. Run
73, before the margin rows, passed the grid check.

``flow/viperfish_wbm/pdn_orphans.tcl`` now removes every DRCFILL pad that no
via of its net reaches on its layer, and then every via or pad in the margins
that reaches neither a rail nor a strap. ``pdn_margin.tcl`` calls it at the
floorplan, and ``make grid-repair-viperfish_wbm`` ran it on run 99's filled
database and wrote the final report and GDS again::

  [INFO FLW-0962] pdn orphans: 1072 via pads without a via removed
  [INFO FLW-0963] pdn orphans: 4 shapes of islands in the margins removed

The grid check then passed (7 of 7 items), and the flow's own IR analysis
read 1.30% on VDD and 1.14% on VSS, with the flow's source points, not the
bumps of the plan.

Sign-off
--------

The top's sign-off ran in three parts on run 99, each with its own folder:
timing and layout on the final database before the grid repair (files of
commit 6cb64bd), function, logic and project (same files), and layout and the
decks again after it (files of commit a36ae74). No whole run was made. The
verdicts of the checks::

  PASS  lock, size, design, bench, coverage, mutants, gatesim, equiv,
        structure, crossings, placement, macros, corners, parasitics,
        constrained, exceptions, sdc, grid (after the repair)
  FAIL  rtl          only on its pending row, which nothing fails under
  FAIL  routing      the two markers above, one of them a short to VDD
  OPEN  slack        setup/func/SS: -245.9 ps, u_engine/scan_out[0] to
                     u_slice2/scan_in[0]; 631 of 6,359 endpoints, -21.71 ns
                     hold/func/FF: -32.7 ps, u_rsp_mid/out_data[14] to
                     u_rsp_top/out_data[14]; 13 endpoints
  OPEN  electrical   831 pins over 320 ps of slew at SS, worst 538.2 ps at
                     g_far[2].u_evt_mid/out_data[7]/D; scan_in[4] and
                     scan_out[0] to [3] meet logic without a buffer
  OPEN  clocks       6 of 2,265 clock pins over 60 ps at TT, 70.5 ps at
                     u_rsp_west/out_valid/CLK
  FAIL  lvs          only on the route's short to VDD
  OPEN  levels       both partitions' runs are OPEN
  OPEN  record       no whole run has recorded the top

The RTL comparison passes on this database of the present RTL, as it did
on the unplaced netlist (record "Top, sixth route"). The setup misses lie
mostly inside the top region. Worst endpoint groups at SS, from the timing
report:

====================================================  ===========  =========
launch to capture                                     worst (ps)   endpoints
====================================================  ===========  =========
``u_engine/scan_out`` to ``u_slice2/scan_in``         -245.9       2
``u_r2t_gen/session_ok`` to ``ctx_closed``            -150.2       18
``u_r2t_gen/ctx_closed`` to ``new_page``              -139.8       9
``u_r2t_gen/state`` to ``ctx_closed``                 -128.0       12
``u_free_pages/summary`` to ``u_returned/count``      -118.9       3
``u_free_pages/op_bit`` to ``summary``                -93.0        64
``u_rsp_top/out_data`` to ``part_rsp_rdata``          -82.1        21
``scan_in`` to ``u_slice0``                           -59.6        4
====================================================  ===========  =========

At global route the same database read -49.7 ps, on top inputs into the
partitions. The R2T generator and the free-page bitmap's summary lost about
100 ps to the detailed route, inside the band beside the bitmap where the
route held its last markers. The top has no ECO step yet to repair them on
the routed database, as the partitions have.

Own checks
----------

================================  ===========================================
check                             result on run 99
================================  ===========================================
scan shift (``make scan-check``)  PASS, 5 chains, 12,588 flops on chains 0
                                  to 3 through every partition, 88 on chain 4
SLVT share                        22.3% of the top's own cells (limit 35%)
utilization                       13.5% of the free core routed, 9.6% at the
                                  floorplan
================================  ===========================================

Flat timing (``make flat-timing``) read every level's netlist and SPEF from
its sign-off run, with run 99 at the top. In ``func`` mode it gives -150.2 ps
of setup at SS over all paths, on the top's own paths, and -78.1 ps of hold
at FF, on top inputs; every port group of all four slices meets setup at
SS. In ``shift`` mode setup is met (+5,122.2 ps at SS), and hold is the
same as in ``func`` (-78.1 ps at FF). The group slacks are in the
specification's section "Rebudget". Flat
timing reads +422.9 ps on ``u_slice2``'s scan group, where the top's own
sign-off, which times the partitions by their views, reads -245.9 ps from
``u_engine/scan_out[0]`` to ``u_slice2/scan_in[0]``. The views' arcs for that
port were not compared with the flat path.

The skew check (``make skew-check``) finds the registers across each
boundary 58 ps to 234 ps apart, against 30 ps. The largest pairs are the
cfg stages into the slices' cfg request registers (-234.1 ps at SS into
``u_slice0``) and the R2T generator into the engine's task inputs (-166.5
ps), because the trunk puts each partition's latest register on the top's
registers, not its port registers.

Whole sign-off run
------------------

A whole ``signoff run --record`` followed on run 99 after its grid repair,
in a clean checkout of commit a3e64a4, and took 1 h 40 min beside a top ECO
and an engine ECO. Its figures are in ``runs/signoff.csv``. It confirmed the
parts' verdicts and added DRC, which the deck runs on 297 windows of 10 um,
a fifth of the die::

  OPEN  drc          3 of 4 items passed, 6209 s
        fail rule/M8.S.5: 1 of 'Min. spacing between two M8' edges, when one
        of the edges is >= 80 nm and < 120 nm : 80nm' at (781.78, 136.92)
  SIGNOFF FAIL viperfish_wbm (not signed off): 21 passed; failed: record;
  open: routing, ir, drc, lvs, slack, clocks, electrical, levels

The one failure is the pending row of the record, which the run itself
cleared. The M8 marker lies between two slivers of the mesh at the north
edge over ``u_slice2``, a VDD one from 136.786 to 136.886 um and a VSS one
from 136.946 to 137.046 um, where pdngen trimmed a pair of 1.6 um straps at
the core's edge. The database holds eleven such slivers of 0.1 to 0.2 um
along both edges. ``pdn_orphans.tcl`` now removes every M8 or M9 strap under
1 um wide with the vias that land on it alone (11 slivers and 825 vias on
run 99's database), before it looks for pads and islands, which then take
59 pads and 8 shapes more. Every other marker class of the deck is one that
stock blocks also break.

Not checked
-----------

The route repair has not finished, so its effect is unknown. The deck read
a fifth of the die. No top ECO had been through sign-off.
