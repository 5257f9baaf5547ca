Slice on the rebudget
=====================

The rebudget (Specification, section "Rebudget") gives ``bw_`` 595 ps outside the slice, which
leaves ``bw_ready`` about 269 ps inside. At 465 ps it already missed by 7.3 ps on the routed ECO of
run 65, where it set the enable of some 180 output registers in one cycle. Commit 9856960 moves the
words into two output entries. The front entry drives ``bw_`` through a multiplexer whose select is
a flop, and the other entry takes the next word, so ``bw_ready`` reaches only five flops: the two
valid bits, the select and the two accepted flags. A new word always goes into the entry behind the
front one, and an empty port keeps its last word in front, so the port shows the same word in
every cycle as before. Commit 6e28d6d puts every port group of ``constraints/wbm_slice/func.sdc`` on
the rebudgeted delays, with inputs early by 70 to 125 ps.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on commit 9856960:

============  =====================  =====================
figure        ``wbm_slice``          ``viperfish_wbm``
============  =====================  =====================
bench runs    14 of 14 items         15 of 15 items
beats         0.9967 a cycle         0.9967 a cycle
lines         100%                   99.92%
branches      100%                   98.88%
mutants       27 of 30, 19 of 20     28 of 30, 19 of 20
============  =====================  =====================

The survivors are those listed in ``doc/verification.rst`` (slice: ``slice_runs.sv:446``,
``slice_delin.sv:115``, ``slice_stage.sv:224``, ``slice_cfg.sv:206``; top: ``slice_runs.sv:357``,
``top_fifo.sv:34``, ``viperfish_wbm.sv:422``). None lies in ``slice_bw``, and no new one was drawn.
The top's run took ``-j 2``.

Run 75
------

Run 75 took the slice from the RTL of commit 9856960 with the constraints of 6e28d6d through
``make FLOW_THREADS=4 ECO_ROUTE_MEMORY=12 eco-final-wbm_slice``, on a machine shared with other
routes. The stages ran as follows, with the flow's own last repair figures:

=======================  ==========  =========  ================
stage                    setup (ps)  hold (ps)  time
=======================  ==========  =========  ================
placement repair         +11.2       -121.1     2 min 45 s
clock tree and repair    +2.0        -134.5     3 min 55 s
global route and repair  -8.7        -138.7     16 min 52 s
detailed route           --          --         2 h 15 min
=======================  ==========  =========  ================

Placement figures are with ideal clocks, and hold there is before any hold repair. Global
routing found no overflow (36.5% of the derated capacity), and the detailed route ended with no
violation after seven passes (18,264, 2,584, 1,885, 78, 10, 10, 0) and 20.2 GB. It took 2 h 13 min,
against 38 min on eight threads for run 54, so the make was stopped when the ECO step began.

The output stage meets its budget. Read in an OpenSTA session on run 75's routed database and
SPEF at SS, ``bw_ready`` to ``u_bw/front`` has +22.4 ps and the worst ``bw_`` output
(``bw_data[67]``, through the select and its buffer tree) +31.0 ps, where run 65 missed by 7.3 ps
at 465 ps outside.

Hold at the early inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The tree's hold repair stopped on the scan inputs::

      final |       0 |    1245 |            0 |    +0.7% | -134.486 | -6178.997 | u_cfg/counters[186]$_SDFFE_PN0P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

and the global route's at::

      final |       0 |      25 |            0 |    +0.0% | -138.732 | -6239.214 | u_cfg/counters[186]$_SDFFE_PN0P_/SI

Every hold miss of the routed database at FF lies on an input with a negative minimum delay:

=================  =========  ==============  ================
inputs             endpoints  worst at FF     outside, max/min
=================  =========  ==============  ================
``scan_in``        4 (SI)     -139.9 ps       699, -125 ps
``cfg_``           42         -107.1 ps       684, -110 ps
``fl_credit``      1          -65.4 ps        569, -110 ps
``lk_rsp_``        20         -55.1 ps        574, -95 ps
``lk_credit``      1          -50.5 ps        574, -95 ps
``bw_ready``       5          -34.9 ps        595, -70 ps
=================  =========  ==============  ================

For ``cfg_`` and ``scan_in`` no cell can meet both checks. An input that feeds a flop directly has
889 - 684 - 25 ps, less about 23 ps of setup time, so about 157 ps at SS for ``cfg_``, while hold
asks for 110 + 8 ps and the hold time, about 121 ps at FF. The path would have to be at most 1.3
times slower at SS than at FF. For ``scan_in`` the figures are 142 ps and 136 ps. A delay cell
here is about twice as slow at SS (HB4xp67: 67 to 72 ps at SS, 34 to 38 ps at FF for small loads).
After placement the repair, which keeps setup, had put one such cell on ``cfg_addr[4]`` and left
it at +11.2 ps of setup, and the routed ``cfg_`` inputs still miss hold by 102 to 107 ps at FF.
The rebudget's rule gives each group the
shortfall of its worst hold slack as a negative minimum without checking this window. The ``cfg_``
and scan groups need a smaller maximum or a smaller negative minimum, which is for the budget and
not the slice.

The windows of ``lk_``, ``fl_credit`` and ``bw_ready`` are wide enough, but the repair added no
delay there either. The ECO's hold repair (margin 0) found the same 73 endpoints and inserted no
buffer::

  [INFO RSZ-0046] Found 73 endpoints with hold violations.
      final |       0 |       0 |            0 |    +0.0% | -142.641 | -6077.879 | u_cfg/counters[186]$_SDFFE_PN0P_/SI
  [WARNING RSZ-0066] Unable to repair all hold violations.

Setup
~~~~~

Routed, run 75 misses setup at SS by 30.0 ps on 33 endpoints (-231.8 ps in all), all inside the
slice, from ``u_header/beat`` to ``u_delin/state`` and ``u_header/bhs``. Global routing had read
-8.7 ps on one endpoint.

ECO, runs 76 and 77
-------------------

The ECO plan of ``flow/common/eco_route.tcl`` swapped three cells to their threshold-voltage
twins and sized up two, and the step buffered the eight scan ports. Its full reroute
(``ECO_REROUTE_ALL``) would have taken about as long as run 75's detailed route, which did not fit
the time left, so run 76 routed in place (``ECO_REROUTE_ALL=0``). It stopped 19 minutes into its
first pass, at 90% with 211 violations::

  [ERROR DRT-1231] Pin u_bw/entry\[130\]$_DFF_P_/SE does not have access point

The flop's nets were all routed, and the nearest cell of an unrouted net stood 56 um away. Commit
3ee0470 adds ``ECO_UNROUTE_NETS``, whose nets lose their wires before the detailed route, and run
77 repeated the step with ``net7266``, the scan enable branch at that pin. Six minutes into its
first pass (30%, 82 violations) the kernel stopped it::

  Out of memory: Killed process 6709 (openroad.bin) total-vm:21450192kB, anon-rss:20824904kB

``ECO_ROUTE_MEMORY=12`` waits for 12 GB before the route starts, but the route grows to about
20 GB, as run 75's did, and other jobs held the rest of the machine's 47 GB. No ECO database was
made, so whether ``net7266`` cures DRT-1231 is not known.

Results
-------

Figures are from ``scripts/eco_timing.tcl``, one session a corner with the mission constraints,
on the flow's SPEF. Paths through the memories rest on their typical-only views, so the setup
figures are estimates. Area and cells are those of ``make utilization-check``, taps included.

======================================  ==================  ==================
figure                                  run 65, ECO         run 75, routed
======================================  ==================  ==================
``bw_`` budget outside (max, min)       465, 0 ps           595, -70 ps
setup at SS, worst                      -7.3 ps (11)        -30.0 ps (33)
setup at TT, FF                         --                  +67.8, +94.0 ps
hold at FF, worst                       -2.1 ps (1)         -139.9 ps (73)
hold at SS, TT                          --                  -138.2, -138.7 ps
slew over 320 ps (pins, SS)             0                   0
register clock pins over 60 ps at TT    1                   0
ports without a buffer                  0                   8 (scan)
detailed-route violations               0                   0
cell area                               8,826 um2           8,877 um2
cells                                   59,920              59,984
SLVT share                              18.9%               19.9%
utilization                             52.3%               52.6%
======================================  ==================  ==================

Not checked
-----------

The slice has no ECO database on the rebudget, so ``signoff run signoff/wbm_slice.toml``, which
reads the ECO variant, did not run, and ``make views-wbm_slice`` had nothing to read. The sign-off
figures of run 65 in ``runs/signoff.csv`` stand. Only the early run (``--early`` on run 75's
placement) checked the new constraints, and it passes sdc, constrained and exceptions. Shift mode,
IR drop, DRC, LVS, antennas and the gate-level benches were not run on run 75.
