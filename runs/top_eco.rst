Top ECO on the routed top (run 102)
====================================

Run 99 left the top with two route markers beside the bitmap's supply
stack, one of them a short to VDD, -32.7 ps of hold at FF, 831 slew pins at
SS and six scan ports without a buffer (record "Top, eighth route"). The
partitions close such misses with a scripted ECO on their routed database,
and ``make eco-viperfish_wbm`` now does the same for the top, with three
differences set in ``mk/eco.mk``:

* The detailed route keeps the old wires (``ECO_REROUTE_ALL_viperfish_wbm``
  = 0), since a new route of the whole top took 3 h 21 min.
* The markers of the input's detailed-route report are mended in the same
  step (``ECO_MARKERS_viperfish_wbm``). The cells beside a supply marker move
  0.54 um along their row and the nets of every marker are routed again, as
  in ``make route-repair-viperfish_wbm``, whose marker procedures are now in
  ``flow/common/route_markers.tcl``.
* The timing sessions read the partitions' views of their own corner.

Run 102 is that step on run 99 (RTL of commit a1a9ce4, slice run 95, engine
run 88), on eight threads.

Repair
------

The plan, judged on run 99's SPEF::

  [INFO FLW-0989] eco: 82 drivers sized up for slew, 269 pins left
  [INFO RSZ-0051] Resized 599 instances: 274 up, 0 up match, 0 down, 325 VT
  worst slack max -236.79   (-245.85 before), tns max -7795.24 (-21346.53 before)

The repair then made 208 threshold-voltage swaps in place, resized 297
cells, buffered ``scan_in[4]`` and ``scan_out[0]`` to ``[4]``, and put 76
hold buffers on 63 endpoints (+10.1 ps of hold on placement estimates). It
moved ``u_r2t_gen/_2490_`` and ``u_event_queue/_771_`` away from the supply
stack and unrouted 783 nets for 381 changed cells, with 82 new nets. The
incremental global route ended with ``GRT-0115`` (congestion) in the top
region.

Detailed route
--------------

The router's first pass reworks every region even with the old wires in
place, so it cost as much as on a new route:

=====  ==========  =====  ==========  =====  ==========
pass   violations  pass   violations  pass   violations
=====  ==========  =====  ==========  =====  ==========
0      10,988      4      88          8      47
1      1,716       5      60          9      4
2      1,148       6      53          10     4
3      296         7      47          11     0
=====  ==========  =====  ==========  =====  ==========

It ended with no violation after 12 passes, in 3 h 05 min at a peak of
21.4 GB, beside a whole sign-off run and an engine ECO. Antenna checks found
none. ``make grid-repair-viperfish_wbm GRID_REPAIR_VARIANT=eco`` then took
out the mesh slivers at the core's edge (11 slivers, 825 vias, 59 pads and
8 island shapes) and wrote the final report and GDS again.

Timing
------

``make eco-timing-viperfish_wbm`` (``scripts/eco_timing.tcl``, each level's
SPEF from the flow, partitions by their views) before and after, ``func``:

=========================  =======================  =======================
figure                     run 99                   run 102
=========================  =======================  =======================
setup at SS                -245.8 ps, 631 ep.       -256.8 ps, 410 ep.
setup TNS at SS            -21.71 ns                -18.76 ns
setup at TT                -108.6 ps                +18.3 ps
setup at FF                -32.5 ps                 +133.4 ps
hold at SS                 -22.0 ps                 +31.4 ps
hold at FF                 -32.7 ps, 13 ep.         +7.2 ps
slew pins at SS            831                      358
ports without a buffer     6                        0
=========================  =======================  =======================

The worst path moved into the R2T generator, from ``ctx_closed[41]`` to
``state[2]`` (-256.8 ps), where ``u_r2t_gen/_2269_`` (INVx2) takes 346 ps
behind the 56 fF net of the repeater ``u_r2t_gen/wire6071``. The scan path from the engine to
``u_slice2``, which set run 99's worst slack, was left alone, and its 376 um
of M4 still give the slice pin 2.06 ns of slew (record "Flat timing:
boundary nets lost the top's wire"). Clock slew at TT is as before.

Sign-off
--------

A whole ``signoff run --record`` on run 102 in a clean checkout of commit
07dd39f took 1 h 38 min, beside the engine's ECO::

  SIGNOFF FAIL viperfish_wbm (not signed off): 21 passed; failed: routing, drc, lvs;
  open: ir, slack, clocks, electrical, levels

Routing, DRC (297 windows of 10 um, a fifth of the die) and LVS failed only
on their pending rows from run 99, under which nothing failed any more, and
those rows are gone. The open items::

  OPEN  slack        setup/func/SS: -0.2568 ns, u_r2t_gen/ctx_closed[41] to
                     u_r2t_gen/state[2]; 410 of 6359 endpoints miss, by 18.76 ns
  OPEN  electrical   slew/func/SS: 359 pins over; worst u_r2t_gen/_3652_/A2 0.5961 ns
  OPEN  clocks       slew/func/TT: 70.463 ps, u_rsp_west/out_valid/CLK; 6 of 2265 pins
  OPEN  ir           drop/VSS: 2.9744 % (at most 2.5), 20.8 mV at clk_port_buffer5815
                     (566.352, 136.08)

Hold passes at every corner, and so does the port buffer check. The VSS
drop rose from run 99's 2.61% because the grid repair removed the VSS
sliver along the north edge, which fed the margin's rows there. Only the
VDD sliver over ``u_slice2`` broke a spacing rule, so the repair must keep
slivers that break none. The flow's own IR analysis, with its own sources,
read 3.28% on VDD and 17.04% on VSS after the repair, against 1.30% and
1.14% before it.

Not done
--------

The ECO sizes and swaps cells but buffers no long wire, so the nets without
repeaters to the outer slices and to ``u_slice2``'s scan input keep their
delay. The top's next run must repeat them in the channels and margins.
Flat timing was not run again on run 102, whose boundary nets are those of
run 99.
