Partitions, a second ECO around the first one's wires (runs 127 and 128)
=========================================================================

The machine was replaced again with an empty ``build/``, so both partitions were built from
commit 0879d82's flow and RTL (engine b633cb8, slice fece0ac): ``make eco-final-wbm_engine`` and
``make eco-final-wbm_slice`` at seven threads each. Both repeat runs 125 and 126 exactly. The
detailed routes took the same passes (engine 18,138, 3,249, 2,595, 266, 88, 0; slice 18,078,
2,718, 1,741, 51, 1, 1, 3, 0) and the ECOs read the same timing, so runs 125 and 126 stand for
the first ECOs. The slice's first detailed route was killed by the kernel (``Command terminated
by signal 9``) when two partition routes and two route experiments of the top region ran at once,
about 50 GB against the machine's 47, and was started again.

Both first ECOs leave hold misses on inputs whose window between hold at FF and setup at SS is a
few picoseconds wide. Their fits were judged on the routed input's wires, before the ECO's own
route moved them. The second ECO (``make eco-hold-final-LEVEL``, variant ``hold``) starts from
the first one's routed database, routes around its wires and has hold repair and the delay-cell
fit alone, each fit taken to 1 ps of hold (``ECO_HOLD_FIT_TARGET``).

Engine (run 127)
----------------

The fit leaves 8 ps of setup for its new wires, where the command-line ECO of commit b63f20c had
left 6 ps and read -3.0 ps at SS::

  [INFO FLW-0935] eco: 34 delay cells fitted ahead of the repair at 35 endpoints of ECO_SLVT_PATHS, 3 left: ...
  [INFO FLW-0954] eco: 1 delay cells fitted at hold endpoints, 3 left: {u_ctrl/task_in[49]$_DFF_P_/D} ...
  [INFO FLW-0930] eco: 9 registers of fitted endpoints moved east of their cells
  [INFO FLW-0936] eco: 46 cells beside new or moved ones, 119 of their nets unrouted

The three inputs left read -2.1 ps in the ECO's own session. The route ended with no violation
after nine passes (1,445, 225, 141, 45, 39, 39, 2, 1 and 0), about 15 minutes at seven threads.

=====================================  ====================  ====================
figure (``scripts/eco_timing.tcl``)    first ECO (run 125)   second ECO (run 127)
=====================================  ====================  ====================
setup at SS                            +3.8 ps               -2.4 ps, 4 endpoints
hold at FF                             -10.4 ps, 28          +0.8 ps
hold at TT                             -6.9 ps, 2            +8.2 ps
slew pins over the limit, SS           1 (348.2 ps)          0 (297.4 ps)
detailed route                         0 violations          0 violations
=====================================  ====================  ====================

Hold and slew are met, and setup misses by 2.4 ps at SS (-7.0 ps in all), so the window is
narrower than the cost of the new wires at either floor. The engine's final database is this
ECO, and its views (``make views-wbm_engine``) were written from it, one corner a session.

Slice (run 128)
---------------

With hold repair alone, the repair found 42 endpoints under its 10 ps margin, inserted 36
buffers and left all three misses unchanged::

  0 |       0 |       0 |            0 |    +0.0% |  -8.894 | -16.286 | u_conn/c2_data[102]$_DFF_P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 36 hold buffers.

That ECO was stopped before its route. The fit was added, with 10 ps of setup left::

  [INFO FLW-0954] eco: 2 delay cells fitted at hold endpoints, 1 left: {u_conn/c2_data[101]$_DFF_P_/SI}

The route ended with no violation after six passes (36, 20, 16, 1, 1, 0).

=====================================  ====================  ====================
figure (``scripts/eco_timing.tcl``)    first ECO (run 126)   second ECO (run 128)
=====================================  ====================  ====================
setup at SS                            +6.6 ps               -10.9 ps, 1 endpoint
hold at FF                             -8.7 ps, 3            -4.9 ps, 1
hold at TT                             -6.4 ps, 2            +1.3 ps
detailed route                         0 violations          0 violations
=====================================  ====================  ====================

The setup miss is the fitted scan input itself::

  296.6  clock network delay (propagated), launch (the mean arrival)
  699.0  input external delay (the budget of scan_in in mission mode)
   51.3  hold8174/Y (BUFx2_ASAP7_75t_R)
   50.2  eco_fit_09919/Y (HB3xp67_ASAP7_75t_SL)
  258.0  clock network delay (propagated), capture
  -10.9  slack

The register is clocked 38.6 ps before the mean arrival from which the port budget counts, and
the fit judged its HB3 without the wire to it. The second ECO trades a hold miss for a larger
setup miss, so the slice's final database stays its first ECO (run 126, ``FINAL_VARIANT``), and
its views were written from that. A fit that counts the new wire's delay, or a chain order in
which ``scan_in[1]`` reaches a register nearer the mean arrival, has not been tried.

Sign-off
--------

``signoff run signoff/wbm_engine.toml --record -j 6`` on run 127's second ECO (clone of commit
9c29bb7, about 17 minutes at six jobs beside the slice's ECO) ended::

  SIGNOFF FAIL wbm_engine (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail setup/func/SS: -0.002359 ns (at least 0), tp_wdata[48] to u_ctrl/task_in[63]$_DFF_P_/D; 4 of 19429 endpoints miss, by 0.007003 ns in all
  figures: ... cell_area_um2=6544.6 wire_length_um=4.0391e+05 power_mw=87.169 period_ns=0.889 setup_slack_ns=-0.002359 hold_slack_ns=0.000796

Setup misses only in mission mode at SS; shift mode, with ``scan_en`` timed, and every other
corner meet it. Hold (+0.8 ps at FF) and the slew limit are met, and the other two failures were
the pending rows of run 125's hold and slew misses, which are gone; the setup miss now stands in
``signoff/pending``. The worst path carries the first ECO's HB3xp67 (51.4 ps at SS) and the second
ECO's BUFx2 (22.3 ps), and its register is clocked 59 ps before the register that the port
budget launches from. Lock, DRC, LVS, equivalence, crossings, IR, clocks, gate-level benches, coverage and
mutants pass. On the same database ``make scan-check-wbm_engine`` shifted four chains of 2,165 to
2,166 flops intact, and ``make slvt-check-wbm_engine`` read 20.0% SLVT.

The slice's whole sign-off run on run 126's first ECO stands from commit 0626bd9 (26 passed,
hold -8.7 ps at FF); this rebuild is identical, so it was not run again.

Not run
-------

The top was not laid out on these views. Its flow was taken only to the clock tree once, on
estimated views from the partitions' clock trees, to read its region, and two route experiments
of the top region alone were stopped before a result. The cells there at the clock tree:

===========================================  =======  ======  ===========  ==============
part of the top region                       cells    flops   utilization  signal pins/um2
===========================================  =======  ======  ===========  ==============
generator's rows, x 5-53, y 47-87 um         6,254    1,115   48%          11.3
beside the bitmap, x 41-69, y 88-133 um      4,655    314     45%          12.7
south of the generator, x 37-69, y 5-47 um   2,586    473     28%          6.6
slice, whole free core (run 128's tree)      57,643   10,054  52%          11.8
===========================================  =======  ======  ===========  ==============

So the generator's rows are no fuller than the slice, which routes in eight passes. Two settings
set the top apart from the partitions there. Global routing leaves it 0.25 of M2 and 0.2 of M3
(the partitions 0.45 and 0.3; the slice's first route with a flat 0.25 kept 29,736 violations
after its first pass, run 28), and every clock net of the top, the leaf nets of its 1,900 or so
flops in the region included, is routed on M6 and M7 (``MIN_CLK_ROUTING_LAYER``, for the trunk),
where the partitions' leaves take M4 and M5. A global route of the cut-out region showed that a
clock net whose type is SIGNAL takes the signal layers (a leaf of ``u_r2t_gen`` on M1 to M4), so
the leaf nets could be routed low while the trunk stays on M6 and M7. Neither change has been
routed, so the top's route stays open.
