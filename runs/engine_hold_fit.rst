Engine, the task port's delay cells before and in the ECO (runs 122 to 125)
===========================================================================

The machine was replaced with an empty ``build/``, so the engine was built again from commit
f31c965 (RTL of b633cb8): synthesis, floorplan, placement and clock tree with the split west-edge
branch of run 119. The tree split the same net (``clknet_5_0_0_clk``, 26 loads into 2 buffers),
and run 125, the global route without any fit, read exactly run 119's figures: setup +7.9 ps at SS
and hold -14.8 ps at FF, the 97 task port inputs being the only hold misses (total -796.3 ps).

Delay cells at global route (runs 122 to 124)
---------------------------------------------

Run 119's ECOs stalled among the 250 BUFx2 that they fitted on the task port's inputs at the west
edge. Commit af91e14 fitted those cells in a hook after the global route instead
(``POST_GLOBAL_ROUTE_TCL``), so that the whole detailed route would take them. The hook found no
window there::

  [INFO FLW-0938] hold fit: 300 cells at 97 endpoints of HOLD_FIT_PATHS, 97 under 12 ps: ...
  [INFO FLW-0939] hold fit: 300 cells moved east of x 13.08 um

=====  ==========================================  ===========  ==========  =================
run    fit                                         cells        setup, SS   task port hold, FF
=====  ==========================================  ===========  ==========  =================
122    to +12 ps, cells moved 12 um east            300          -57.5 ps    -4.9 ps
123    to +10 ps, cells beside their registers      300          -82.3 ps    -8.5 ps
124    to +10 ps, fit judged on placement wires     235          -75.3 ps    -9.6 ps
125    none (run 119 again)                         0            +7.9 ps     -14.8 ps
=====  ==========================================  ===========  ==========  =================

Setup of runs 122 and 123 is ``scripts/grt_timing.tcl`` on the written database, that of run 124
the hook's own report after the fit. The worst path of run 123 shows why::

  684.0 1074.1 ^ input external delay
   44.7 1118.9 ^ tp_wdata[24] (in)                       11.0 fF, slew 90.4 ps
   52.7 1171.5 ^ hold8543/Y (BUFx2_ASAP7_75t_R)
   26.8 1198.4 ^ input419/Y (BUFx2_ASAP7_75t_L)
   18.5 1216.9 ^ hold_fit_29111937/Y (BUFx2_ASAP7_75t_SL)
   19.6 1236.5 ^ hold_fit_29211938/Y (BUFx2_ASAP7_75t_SL)
  313.8 1202.8   clock network delay (propagated), capture
  -82.3          slack

The register is clocked 76 ps before the mean arrival (390.1 ps) that the port budget counts from,
and the hold buffer that the tree step's repair left on the port's net (RVT, 52.7 ps) already takes
the setup that the fit needs. The new nets carry no global route until the incremental route ends,
so the timer judged each fit without its wires and accepted cells that the route then made slow.
The windows that run 119's SPEF showed open only after detailed routing, so the hook was taken out
again (commit 438d961) and run 125 went on to the detailed route unchanged.

Run 125's detailed route ended with no violation after six passes (18,138, 3,249, 2,595, 266, 88
and 0), as run 119's had.

The ECO
-------

Run 119's fit stacked up to four BUFx2 an input, 250 cells in all. The fit now takes the slowest
SLVT cell that leaves the setup floor, from BUFx2 to the hold buffers HB1xp67 to HB4xp67 (10.8 to
31.1 ps at FF, 1.6 to 1.75 times that at SS, from the libraries' tables at 10 ps of input slew and
1.44 fF), and places each cell 12 um from the west edge when it is inserted (commit 5c70630)::

  [INFO FLW-0935] eco: 101 delay cells fitted ahead of the repair at 97 endpoints of ECO_SLVT_PATHS, 0 left:

Its first route, with the registers left in their column, stood at 10,502, 3,010 and 2,267
violations after passes 0 to 2, the course of run 119's stalled routes, and was stopped. The input
nets still ran from the pins to the cells at x 13 um and back into the column. With the registers
moved east of their cells (``ECO_FIT_MOVE_ENDPOINTS``, commit 79e38a4)::

  [INFO FLW-0937] eco: 0 fitted cells moved east of x 13.08 um
  [INFO FLW-0930] eco: 97 registers of fitted endpoints moved east of their cells
  [INFO FLW-0936] eco: 366 cells beside new or moved ones, 819 of their nets unrouted

the route around the old wires converged: 8,341, 1,072, 747, 395, 300 and 253 violations after
passes 0 to 5, and none after pass 21 (about 45 minutes at seven threads beside the slice's ECO). The
last markers stood in x 5-10 um, y 10-30 um, at the registers' old place.

=====================================  ==============================  ==============================
figure (``scripts/eco_timing.tcl``)    run 125 routed                  run 125 ECO
=====================================  ==============================  ==============================
setup at SS                            +4.2 ps                         +3.8 ps
hold at FF                             -21.8 ps, 118 endpoints         -10.4 ps, 28 endpoints
hold at TT                             -20.1 ps, 97 endpoints          -6.9 ps, 2 endpoints
slew pins over the limit, SS           7 (321.6 ps)                    1 (348.2 ps, u_port1/_611_/B)
memory clock pin slew, TT              101.7 ps                        101.7 ps
detailed route                         0 violations                    0 violations
=====================================  ==============================  ==============================

Every hold miss left at FF is a task port input, the worst ``task_in[27]`` at -10.4 ps::

  182.4  clock network delay, launch (the mean arrival)
   11.3  input406/Y (BUFx2_ASAP7_75t_SL)
   10.7  eco_fit_9811710/Y (BUFx2_ASAP7_75t_SL)
  204.4  clock network delay, capture
  -10.4  slack

The moved registers are clocked 22 ps after the mean at FF, and the fit judged each cell with the
register still in its column and without the cell's new wires. A second ECO around these
wires, fitting the hold buffers again on the routed parasitics, has not run.

Sign-off
--------

``signoff run signoff/wbm_engine.toml --record -j 4`` on run 125's ECO (checkout of commit
79e38a4, about 38 minutes beside the slice's run) ended::

  SIGNOFF FAIL wbm_engine (not signed off): 24 passed; failed: routing, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=37909 ... cell_area_um2=6542.1 wire_length_um=4.0389e+05 power_mw=87.168
  period_ns=0.889 setup_slack_ns=0.003795 hold_slack_ns=-0.010409 timed_endpoints=48833

Setup passes in every mode and corner, ``scan_en`` timed in shift mode. Hold fails in both modes at
FF (-10.4 ps, 28 endpoints) and TT (-6.9 ps, 2), all task port inputs, and the slew item on one pin
(348.2 ps at ``u_port1/_611_/B`` against 320 ps). Routing failed only because its pending row,
written for run 113's one violation, no longer covers a failure, as did three pending rows of slack
and electrical; those rows are gone. DRC, LVS, equivalence, crossings, IR, clocks, gate-level
benches, coverage and mutants pass. The lock item was not applicable in that checkout, which had
no locked limits beside it; CI compares the lock on every landing. On the same database
``make scan-check-wbm_engine`` shifted four chains of 2,165 to 2,166 flops intact,
``make slvt-check-wbm_engine`` read 19.9% SLVT and ``make utilization-check-wbm_engine`` 33.8% on
the floorplan (limit 52%).

A second ECO, not yet in the make targets
-----------------------------------------

After the sign-off run, a second ECO ran on run 125's ECO around its wires, from the command line of
commit b63f20c::

  make eco-wbm_engine ECO_FROM=eco ECO_VARIANT=hold ECO_REROUTE_ALL_wbm_engine=0 ECO_HOLD_MARGIN_wbm_engine=2 ECO_ROUTE_MEMORY=16

It fitted 30 cells at 30 task port inputs on the routed parasitics (8 registers moved east of
them), and its route ended with no violation after 14 passes. Its own timing read hold -0.0 ps at
FF on one endpoint and +7.7 ps at TT, no slew pin over the limit, and setup -3.0 ps at SS on three
endpoints. No sign-off run has read it, and the level's final database stays the first ECO.
