Engine, the ECO of run 113
==========================

Run 113 routed the engine of the present RTL (commit b633cb8) with one route violation left. Read by
the ECO plan on its own SPEF, it missed setup by 23.7 ps at SS and hold by 41.2 ps at FF, and 60
clock-tree pins read over 60 ps of slew at TT. Its ECO (``make eco-wbm_engine``, variant ``eco``)
keeps the placement and the wires, and routes around them:

- threshold-voltage swaps and register sizing for setup (``ECO_SIZE_REGISTERS``), and setup
  buffering on placement estimates (``ECO_SETUP_BUFFERING``);
- a BUFx12 at each of the nine memory clock pins, and the four clock nets of 13 to 26 leaf buffers
  on one BUFx8 (``clknet_5_0_0_clk``, ``clknet_5_2_0_clk``, ``clknet_5_3_0_clk`` and
  ``clknet_5_10_0_clk``) split among buffers, six loads a buffer;
- hold repair to a margin, and delay cells fitted at the endpoints that the repair leaves.

Hold margin and the detailed route
----------------------------------

The routed run 113 has 162 endpoints under 0 ps of hold at FF, 219 under 5 ps, 465 under 10 ps and
1,554 under 15 ps, most of the last in the banks (929). With the engine's former margin of 15 ps the
repair inserted 1,344 hold buffers, and the detailed route around the old wires stalled::

  passes 0 to 6:  10,902  3,817  3,311  2,898  2,870  2,827  2,806 violations

The route of run 113 itself had fallen from 2,918 to 359 violations at its fourth pass. An earlier
attempt with the same settings, whose run ended at a session's landing, had 23,047 violations
after pass 33 and 6,810 after pass 34 (its log, not kept in the tree). The engine now repairs hold
to 10 ps, as the slice does: the repair inserted 472 buffers, and the route fell to 3,509
violations after its second pass and stopped in its third on DRT-1231 at the scan input of
``u_xbar/g_fill_stage[1].u_stage/out_data[1]``, whose net is now routed again by name.

The task port's window
----------------------

At the ECO's global route (``scripts/grt_timing.tcl`` on ``6_eco_grt.odb``), the inputs of the task
port's registers ``u_ctrl/task_in`` were the only misses: setup -10.7 ps at SS (11 endpoints) and
hold -8.4 ps at FF (8 endpoints). Their budget counts from the mean clock arrival, 372.8 ps at SS
and 195.8 ps at FF, and the registers' leaf was reached at 317.1 ps and 221.6 ps, 56 ps before the
mean at SS and 26 ps after it at FF, both with the 5% derates. For ``task_in[52]`` the input path
needed 39.6 ps at FF and had 106.4 ps at SS, a ratio of 2.69, while its three RVT and LVT buffers
took 2.4 times as long at SS as at FF. The Liberty tables give the BUFx2 of each threshold voltage
at their second slew and load:

===========  ==========  ==========  =====
BUFx2        SS (ps)     FF (ps)     ratio
===========  ==========  ==========  =====
SLVT         20.8        12.5        1.67
LVT          24.8        14.1        1.76
RVT          31.6        16.7        1.90
===========  ==========  ==========  =====

The plan now gives every buffer on those paths its SLVT twin (``ECO_SLVT_PATHS``, 189 swaps), and
the delay cells that the fit adds are SLVT first. The fit then left no endpoint under 0 ps, where
it had left 14 at -13.4 ps.

The west edge
-------------

With the SLVT swaps the route fell to 10,285, 4,019, 3,549 and 3,318 violations (at 90% of its
fourth pass, when it was stopped). The markers of its third pass (``ECO_DRC_STEP``, written every
pass) lie at the engine's west edge: 2,203 of the 3,549 in x 0-20 um, y 20-40 um and 1,143 in
x 0-20 um, y 0-20 um, 1,602 shorts and 1,185 end-of-line keep-outs, 2,087 of them on M2. That is
where the port registers stand at their pins, and where the split of ``clknet_5_0_0_clk`` put its
six BUFx12 (x 3.5-5.6 um, y 10.8-37.7 um). Two ways of routing that area again from the same repair were tried:

- every net with a pin in x 0-24 um, y 0-44 um (``ECO_UNROUTE_BOXES``, 3,067 nets);
- every signal net of the 3,549 markers of that third pass (``ECO_MARKER_FILE``, 1,449 nets), with
  the 60 cells beside supply markers moved by 0.54 um along their rows.

In both the incremental global route (``global_route -end_incremental``) ran for over 20 minutes
on one thread, the second with GRT-0273 (the non-default rule of ``clknet_1_0_0_clk`` dropped to
reduce congestion), where the 657 nets of the plain ECO had taken 26 s. Both were stopped there.
Neither the route around the old wires nor a new route of that area got through in these runs, so
the engine's next step is a new run from its placement with what the ECO found in the flow itself: the clock nets split and
the memory clock pins buffered at the tree, SLVT buffers on the task port's input paths, and room
for them at the west edge, then a detailed route of the whole block. Run 113's ECO has no routed
database, and the engine has no whole ``signoff run`` on the present RTL.

Runs, all on run 113's routed database at eight threads:

================================  ==========  ==============  =========================================
ECO                               hold cells  fit left        detailed route
================================  ==========  ==============  =========================================
margin 15 ps                      1,344       14 (-13.4 ps)   2,806 after 7 passes, stopped
margin 10 ps                      472         14 (-13.4 ps)   3,509 after 2 passes, DRT-1231 in the 3rd
margin 10 ps, SLVT task paths     548         0               3,318 at 90% of its 4th pass, stopped
the same, west-edge box           548         0               stopped in the incremental global route
the same, marker nets             548         0               stopped in the incremental global route
================================  ==========  ==============  =========================================

The hold cells are those of ``repair_timing -hold`` (RSZ-0032); the fit added 94, 94 and 87
delay cells.

Sign-off's reading of run 113
-----------------------------

``signoff run`` of the structure, parasitics, corners, slack, clocks, electrical and routing
items on run 113's routed database (a copy of ``signoff/wbm_engine.toml`` pointed at the base
variant, not kept in the tree; 9 min at four jobs) gives:

==============================  ==============================================================
item                            run 113, before its ECO
==============================  ==============================================================
setup at SS                     -23.7 ps, 29 endpoints, worst at a hand-off queue gate enable
output setup at SS              -3.6 ps at ``tp_rsp_data[7]``
hold at FF                      -40.7 ps, 162 endpoints, worst ``tp_page[9]`` to ``task_in[10]``
slew                            2 pins at SS (323.1 ps) and 9 at FF (321.9 ps) over 320 ps
port buffers                    ``scan_out[0]`` to ``scan_out[3]`` without one
routing                         one M3 spacing violation beside the context memory of bank 1
clocks                          passes: clock-pin slew 40.3 ps at TT, port skew 49.9 ps
structure, parasitics, corners  pass
==============================  ==============================================================

So the clock-tree pins over 60 ps that the ECO's own reading counted (leaf-buffer inputs among
them) do not fail sign-off, and the engine's ECO no longer splits clock nets or buffers the
memories' clock pins. That takes the six BUFx12 out of the west edge and a buffer stage out of
the task port registers' clock.

The ECO without the clock changes (hold margin 10 ps, SLVT task paths) inserted 531 hold buffers
and fitted 132 delay cells, but left 97 task-port inputs under 0 ps of hold (-35.9 ps at
``task_in_valid`` before the fit). The split had put the registers under the four split nets a buffer
stage later, and with it the mean arrival that the task port's budget counts from: 195.8 ps at FF at
that ECO's global route, against 179.9 ps on run 113. Without it the task port's window closes
again. Its detailed route fell from 12,708 to
6,480 violations and stopped in its third pass on DRT-1231 at the scan input of
``g_bank[0].u_bank/write_data[62]``.

================================  ==========  ==============  =========================================
ECO                               hold cells  fit left        detailed route
================================  ==========  ==============  =========================================
no clock changes, SLVT paths      531         97              6,480 after 2 passes, DRT-1231 in the 3rd
================================  ==========  ==============  =========================================

None of these ECOs routed. The task port's registers sit at the end of a long leaf wire at the
west edge (run 113's tree), which places them after the mean arrival at FF and before it at SS;
the record of runs 109 and 110 (``runs/engine_port_clocks.rst``) came to the same limit with a
feed of their own. The engine's next run builds its tree with short wires to the west edge and
takes the SLVT task paths from its placement on.

