Engine on the rebudget
======================

Run 78 took the engine of the frozen RTL (be36e1c) from synthesis to a routed
database on the port budgets of the rebudget (Specification, section
"Rebudget"), with the flow of commit 102e1ad at four threads. The ECO step
ran with the hold repair of commit 83009ce, which was committed before that
step started. The ECO's detailed route was killed for memory once and stopped
on a pin without access the second time, so the run ends at the routed
database of the base variant, and no sign-off run was made on it. Every figure below comes from the flow's own tools on that database.

Constraints
-----------

Each port group of ``constraints/wbm_engine/func.sdc`` has its own delays,
and ``signoff/wbm_engine.toml`` has one port entry for each group. The
toml takes the negative minimums as written (``input_ns = [-0.095,
0.574]``), and an early run on the synthesized netlist passed its sdc check
with 20 of 20 items.

===========  ==========  ===========
group        before      after
             (max, min)  (max, min)
===========  ==========  ===========
``lkK_``     684, 0      574, -95
``flK_``     684, 0      569, -110
``cfg_``     684, 0      684, 0
``tp_``      684, 0      684, 0
``tev_``     684, 0      614, 0
``pf_``      684, 0      559, -25
``ho_``      465, 0      485, -105
``rel_``     465, 0      480, -65
scan         684, 0      599, -125
``rst_n``    684, 0      684, 0
===========  ==========  ===========

The minimums apply to inputs. Outputs keep a minimum of 0.

Power grid
----------

Run 72's worst drop lay at x = 4.4 um, y = 41.3 um. The flow's
``analyze_power_grid`` on run 78's routed database (TT, default activity,
the database's own SPEF) finds it at the same place, a clock leaf buffer in
the side-port band next to the west edge::

  clkbuf_leaf_48_clk,VDD,M1,4.3740,41.3100
  u_ctrl/hold12912,VSS,M1,4.3470,41.5800

The second strap pair from each side edge had no via stacks across the band,
so every rail of the band hung 10.8 um between the first and third pairs.
``flow/wbm_engine/post_pdn.tcl`` now keeps the M2 to M3 via of every rail at
that pair and joins the vias with an M3 ladder under each strap (0.09 um,
one of the layer's allowed widths). Only every fourth rail of a net keeps the
M3 to M5 part of its stack. The ladder feeds the other rails from there, and
the ports' M4 wires meet a quarter of the landings that kept run 53 from
routing::

  [INFO FLW-0949] engine grid: VDD ladder on the west side, 1.333 to 42.407 um, 77 rails, 20 stacks
  [INFO FLW-0949] engine grid: VSS ladder on the west side, 1.063 to 42.677 um, 78 rails, 20 stacks
  [INFO FLW-0947] engine grid: 460 vias taken out of the port band

The detailed route ended with no violation after seven passes (16,869
violations after the first). The same analysis on the same routed database,
once with the grid as built and once with the ladders and the second pairs'
band vias taken out again:

=============================  ==================  ==================
worst drop (TT, 0.7 V)         run 72's grid       ladder
=============================  ==================  ==================
VDD at the west band edge      0.666%              0.456%
VSS at the west band edge      0.655%              0.454%
VDD, whole partition           0.666%              0.517% [1]_
VSS, whole partition           0.655%              0.466% [2]_
=============================  ==================  ==================

.. [1] ``place5844`` at x = 26.1 um, y = 44.0 um, where the channel between
   bank 0's fill and page-map memories meets the band.
.. [2] A repair buffer of bank 1's fill memory at x = 89.4 um, y = 37.8 um.

The flow's own final report, at SS with 88.2 mW, read 3.36 mV on VDD and
3.05 mV on VSS, against the 3.5 mV of the partition's share. The band's
edge is no longer the worst place. The partition's drop now lies close to its
limit over most of the band and the channel mouths, and only sign-off, at
the workload's power, can say whether it passes.

Slew
----

Run 72's slew misses sat on the task port's response registers, whose data
is an OR of the four banks' registers across the engine. They appeared only
after detailed routing. The repairs before routing now keep 20% of slew in
hand (``SLEW_MARGIN``), and the repair after global routing buffered 111
nets::

  [INFO RSZ-0034] Found 111 slew violations.
  [INFO RSZ-0038] Inserted 190 buffers in 111 nets.

Routed, no pin is over its limit at any corner. The worst is 315.9 ps at SS
(``u_ctrl/_4380_/A1``) and 284.1 ps at TT (``u_ctrl/tp_rsp_data[37]``).

Setup
-----

The repairs before routing now keep 30 ps of setup, because routing took
43 ps from run 66. The repair after global routing ended at::

    final |       0 |     768 |       92 |      9 |   137 |    +0.1% |  -51.126 |   -53772.8 |     -732.7 |    238 | g_bank\[0\].u_bank/fill_entry\[12\]$_DFF_P_/D

Routed, 34 endpoints miss at SS. Two paths remain, both known: the context
word of bank 0 to the enables of its hand-off queue's gate clones (-45.4 ps,
as in run 53), and the crossbar's fill stage to bank 0's fill entry
(-36.3 ps, 19 endpoints, as in run 72). The margin did not win routing's loss
back, since the repair after global routing could not reach it.

Hold on the port inputs
-----------------------

At FF, 482 endpoints miss hold on the routed database
(``scripts/eco_timing.tcl``), nearly all of them port inputs. A report of
the same database by startpoint counts 497 failing paths:

==========================  =========  =========
startpoints                 paths      worst
==========================  =========  =========
``scan_in``                 4          -141.7 ps
``flK_``                    176        -114.8 ps
``lkK_``                    112        -97.5 ps
``ho_ready``                44         -60.6 ps
``tp_``                     97         -29.2 ps
``cfg_``                    24         -16.8 ps
``rel_``                    12         -11.5 ps
``rst_n``                   1          -8.3 ps
registers in the engine     27         -20.8 ps
==========================  =========  =========

The repair after the clock tree stopped with most of them open::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

It had used their setup slack to 40 to 65 ps at SS, and could go no further.
The path from ``fl1_count[3]`` to ``u_port1/fill_in[4]`` after the tree shows
why. Its port register is clocked 47 ps before the registers' mean arrival at
SS and 43 ps after it at FF. Its clock path scales less between the corners
than the mean's, which runs through more gates (its leaf buffer drives a long
wire and takes 52.6 ps at SS and 48.6 ps at FF). Without its two hold cells
the path had 195 ps of setup at SS and needed 166 ps of delay at FF for hold
with the ECO's 15 ps margin. A delay cell costs 2.0 (SLVT buffers) to 2.5
times its FF delay at SS (``HB4xp67``: 104.6 ps at SS, 41.3 ps at FF), so
about 90 ps can be added at FF. With the port register at the mean at both
corners, it would still need 108 ps at FF without any margin, which costs
216 ps or more at SS of the 242 ps that it would then have.

The lookup, fill, hand-off and scan inputs therefore cannot meet both ends
of their new window inside the engine. The task port and cfg inputs keep a
minimum of 0 and miss for the same offset. The ECO step now leaves 10 ps of
setup on every path (``ECO_HOLD_SETUP_MARGIN``), so that its hold repair does
not trade the ports' hold for setup misses.

ECO step
--------

The make of run 78 was stopped when its ECO step began, and the step was
started again with ``ECO_REROUTE_ALL=0``, because a full reroute at four
threads (1 hour 32 minutes at six for run 72) would not have ended in time
for sign-off. Its plan made 52 threshold-voltage swaps and resized 12
cells. Its hold repair added 930 buffers and left, on placement estimates::

  worst slack max -45.88
  worst slack min -135.58
  tns max -1743.94
  tns min -21201.28

Setup TNS grew from -627.5 ps across that repair, although it was to leave
10 ps of setup on every path, so the hold repair's use of setup needs a
closer look before the step runs again.

The detailed route of the changed nets reached 80% of its first pass at
18.0 GB, while another route on the machine held 17.8 GB, and was then
killed::

  bash: line 1: 28807 Killed  /opt/orfs/tools/install/OpenROAD/bin/openroad ... eco_route.tcl
  make[2]: *** [/opt/orfs/flow/Makefile:839: run] Error 137

Once the other route had ended, the step ran again from its input with the
same settings (35 GB free). It repeated the plan and the repair figure for
figure, and its detailed route stopped 19 minutes in, on a scan flop that the
ECO had not touched::

  [ERROR DRT-1231] Pin u_port1/head\[13\]$_DFF_P_/SE does not have access point
  Error: eco_route.tcl, 434 DRT-1231

This is the failure of the slice's run 59 that ``ECO_REROUTE_ALL`` was made
for: routed around the old wires, a new cell closes a neighbour's pin. With a
full reroute the step needs about two hours at four threads, which did not
remain, so run 78 has no routed ECO.

Results
-------

Run 72's figures are those of its sign-off run (commit 3878a95), except SLVT
share and utilization, which ``runs/rebuild.rst`` gives for run 66's ECO.
Run 78's are those of ``scripts/eco_timing.tcl``, ``make slvt-check`` and
``make utilization-check`` on the routed database before the ECO (commit
83009ce). Both rest on the memories' typical-only views and are estimates.

=====================================  ====================  ====================
figure                                 run 72 (ECO, sign-    run 78 (routed, no
                                       off)                  ECO)
=====================================  ====================  ====================
setup at SS, worst                     -41.4 ps              -45.4 ps
setup at SS, endpoints, total          61, -752 ps           34, -647 ps
hold at FF, worst                      -11.8 ps              -132.9 ps
hold at FF, endpoints                  91                    482
input minimum delays                   0                     down to -125 ps
pins over 320 ps of slew at SS         30 (worst 398.3 ps)   0 (worst 315.9 ps)
IR drop VDD / VSS                      0.55% / 0.58%         0.52% / 0.47% [3]_
ports without a buffer                 0                     4 (``scan_out``)
cell area                              6,541 um2             6,563 um2
cells, taps aside                      45,324 [4]_           45,011
SLVT share                             20.1% [4]_            20.1%
utilization                            37.9% [4]_            38.0%
=====================================  ====================  ====================

.. [3] ``analyze_power_grid`` at TT with default activity, not sign-off.
.. [4] Run 66's ECO.

Not checked
-----------

No sign-off run was made on run 78, so DRC, LVS, extracted timing in both
modes, clocks, IR at the workload's power, equivalence and the gate-level
benches are unchecked, and ``runs/signoff.csv`` keeps run 72's figures. The
views (``make views-wbm_engine``) read the ECO's database and were not
written. The ECO's scan_out buffers and hold repair are missing from the
routed database.
