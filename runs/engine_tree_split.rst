Engine, the west edge's clock branch (run 119)
==============================================

Run 113's ECOs could not close the task port's hold window (``runs/engine_eco_route.rst``). Run 119
starts again from run 113's placement (same RTL, commit b633cb8, same synthesis, floorplan and
placement) with one change in the tree and two in the ECO.

Cause
-----

Read with run 113's own SPEF (``sta``, one corner a session, the level's mission constraints), the
task port's registers at the west edge hang on ``clkbuf_5_0_0_clk``, a BUFx8 that drove the 26 leaf
buffers of the whole west edge through 51.1 fF. Its far leaf took 72.8 ps from the BUFx8's output
to its own at FF, where the other branches take 18 to 27 ps::

  clkbuf_3_0_0_clk/Y (BUFx8)     133.2
  clkbuf_5_0_0_clk/Y (BUFx8)     158.4   26 loads, 51.1 fF, slew 41.4 ps
  clkbuf_leaf_43_clk/Y (BUFx12)  231.3
  u_ctrl/task_in[10]/CLK         232.0

Most of the engine's registers sit behind a clock gate (ICGx3), so the mean arrival that the port
budgets count from carries one gate more than the task port's registers. The two effects meet in
the registers' window: the long net clocks them late at FF, where wire delay is a large part of the
path, and the missing gate clocks them early at SS, where cells take about twice as long.

Fix
---

``flow/common/tree_split.tcl`` (``CLOCK_TREE_MAX_LOADS``, 20 in the engine) gives a tree buffer
of more than 20 buffer loads clones on its own input net, each taking a run of the loads along the
longer side of their box. The tree keeps its depth, so the registers keep the stages of every
other branch; the ECO's split of run 113 had added a stage and moved the mean arrival with it. In
run 119 one net was split, ``clknet_5_0_0_clk`` into two buffers of 13 leaves.

At global route (``scripts/grt_timing.tcl``, placement of run 113 for both):

==============================  ======================  ======================
                                run 113                 run 119
==============================  ======================  ======================
setup at SS                     -8.0 ps, 10 endpoints   +7.9 ps, none under 0
hold at FF                      -41.3 ps, 196           -14.8 ps, 97
hold TNS at FF                  -3,751 ps               -796 ps
==============================  ======================  ======================

Run 119's detailed route ended with no violation after six passes (18,138, 3,249, 2,595, 266, 88
and 0 violations, 43 minutes at seven threads). On its SPEF the 97 task-port inputs are the only
hold misses (-20.1 ps at TT in the ECO's reading), and each has more setup at SS than its hold at
FF costs: at a ratio of 1.7, the tightest keeps 9.9 ps once its hold reaches +2 ps.

The ECO
-------

The ECO's hold repair took that setup first. Its buffers on the task port's paths are RVT, which
costs 2.1 ps of setup at SS for each ps of hold at FF, where a BUFx2 of SLVT costs 1.74 (measured
on ``task_in[52]`` in the ECO's own session):

=====================  ==============  ===============  =====
cell at the pin        hold at FF      setup at SS      ratio
=====================  ==============  ===============  =====
BUFx2, SLVT            +7.4 ps         -12.9 ps         1.74
BUFx2, LVT             +8.5 ps         -16.1 ps         1.89
BUFx2, RVT             +10.4 ps        -21.8 ps         2.10
HB2xp67, SLVT          +14.0 ps        -24.8 ps         1.77
HB4xp67, RVT           +40.4 ps        -95.3 ps         2.36
=====================  ==============  ===============  =====

After the repair the fit found no room on 30 endpoints (-2.6 ps left), and with two cells at most
it could not reach the largest misses (-21.9 ps). The fit now runs first on the endpoints of
``ECO_SLVT_PATHS``, keeps an SLVT cell where no single cell meets hold and stacks up to four. It
fitted 250 cells at the 97 endpoints and left none; the repair then added 340 hold buffers
elsewhere, and the ECO's estimate read +6.2 ps of setup and +0.0 ps of hold.

Two detailed routes of this ECO stopped on DRT-1231, at the scan enable of a freed-queue register
of bank 1 and at the scan input of a fill-queue register of port 0, each on a net that the ECO had
not touched. The second flop abuts a new delay cell (``eco_fit_14511757`` at its east edge); the
first was not traced that far. All four stops of run 113's ECOs were at scan-flop pins too. With
``ECO_UNROUTE_NEIGHBOURS`` the ECO routes again every signal net of a cell within a site of a new
or moved one (383 cells, 823 nets), and no route stopped on DRT-1231 after that.

The west edge again
-------------------

Neither route of that ECO converged (the first fell to 1,975 after pass 6 and was stopped), and
both stalled in the same place as run 113's ECOs:

=====================================  =================================================  ============
route                                  violations after passes 0 to 5                     markers at
                                                                                          x 0-10 um
=====================================  =================================================  ============
around the old wires                   10,575  3,093  2,368  2,056  2,020  1,998          1,994 of
                                                                                          1,998
every wire removed, old guides         21,507  5,791  5,185  3,041  2,831  2,798          2,787 of
                                                                                          2,798
=====================================  =================================================  ============

The markers lie in x 0-10 um, y 10-40 um, where the task port's registers stand at their pins and
where detailed placement put the 250 fitted cells beside them; run 119's own route had cleared
the same area in six passes. The fitted cells are therefore placed 12 um from the west edge, east
of the registers' column (``ECO_FIT_WEST_CLEARANCE``), before the ECO's detailed placement.

With the cells moved (250 of them to x 13.1 um and beyond), the route around the old wires fell to
10,428 and 2,531 violations after passes 0 and 1, against 10,575 and 3,093 before, and then stopped
on DRT-1231 at the scan input of the same fill-queue register of port 0
(``u_port0/u_fill_queue/entries[263]``), now beside two new hold buffers, whose net
``u_port0/u_fill_queue/_0066_`` is routed again in the next ECO.

That ECO (``make eco-wbm_engine`` as in the tree, at 14 threads) passed the stop and fell to
10,408, 2,564, 2,066, 1,763, 1,654 and 1,642 violations after passes 0 to 5, and was stopped
there with the session's end near. Of the 1,642 markers of pass 5, 1,422 lie in x 5-10 um and 218
in x 0-5 um, y 10-40 um: the column of the port registers themselves, no longer the cells beside
them. The task port's input nets now run from the pins through the fitted cells at x 13 um and back
into that column, and the nets of every cell beside a new one are routed again there, so the
column carries more wire than run 119's own route cleared. The engine's next run gives the port
registers' column room before routing (the fitted cells in the flow ahead of the detailed route,
or the registers set back from the edge), so that the whole route clears it as run 119's did.

===================================  ==============================================
ECO of run 119                       detailed route
===================================  ==============================================
fit after the repair                 DRT-1231 in pass 0
fit first, up to four cells          DRT-1231 in pass 2 (8,324 and 2,773 before)
the same, neighbours' nets rerouted  1,975 after pass 6, stopped (around old wires)
the same, every wire removed         2,798 after pass 5, stopped (old guides)
fitted cells at x 13 um              DRT-1231 in pass 2 (10,428 and 2,531 before)
the same, that net routed again      1,642 after pass 5, stopped
===================================  ==============================================
