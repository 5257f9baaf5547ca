Slice ECO on the routed database
================================

The routed slice of run 48 (commit 872e0e4) missed sign-off on five items
that need no new placement: setup at the slow corner (-11.6 ps over 35
registers and the output ``fl_window[2]``), slew over 320 ps on 52 pins
behind the memory outputs, clock slew over 60 ps at the typical corner on 16
register clock pins, and ``scan_out[0]`` to ``scan_out[3]`` without a port
buffer, since the chains are stitched after the flow buffers its ports.
``make eco-wbm_slice`` mends them on the routed database. It copies
``6_final.odb`` and ``6_final.spef`` of the base variant into the variant
``eco``, runs ``flow/common/eco_route.tcl`` there, and then the flow's own
``do-6_report`` and ``do-gds``. ``ECO_FROM`` names another source variant,
such as the engine's ``norep``.

Stage
-----

The stage starts from ``6_final.odb`` rather than ``5_route.odb``. It is the
database that sign-off reads and from which ``6_final.spef`` was extracted,
so the parasitics match it net for net. The slice has no density fill, so
both hold the same routing.

The flow's SPEF is a single extraction with one set of rules, and sign-off
extracts the same way, so the stage reads one file for the slow and the fast
corner. After ``remove_fillers`` and ``global_route -start_incremental`` the
steps are:

#. a ``BUFx2_ASAP7_75t_L`` next to every port whose net meets anything but
   one buffer or hold delay cell;
#. ``ICGx5_ASAP7_75t_L`` for every clock gate that drives a register over
   60 ps of clock slew at the typical corner, as measured on the input by
   ``scripts/eco_timing.tcl`` before the stage;
#. the level's constraints read again, so that the port budgets follow the
   tree, then ``repair_design`` and ``repair_timing`` for setup and then hold
   with the flow's margins (0 and 10 ps), over every failing endpoint;
#. ``detailed_placement`` with every unchanged cell locked;
#. ``odb::dbWire_destroy`` on every net whose pins changed or moved,
   ``global_route -end_incremental`` and ``detailed_route`` with the flow's
   arguments, then fill and ``global_connect``.

Estimates for changed nets come from placement. The first attempt estimated
every net from the global routes and then read the SPEF on top, and the
resizer stopped::

  [ERROR EST-0104] inconsistent parasitics state

With the global routes as the source for changed nets only, buffering failed
on routes that the detailed-routed database keeps incomplete::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_stage/_18230_/Y'
    and net 'u_stage/_04492_' at grid (44175, 64125): found route to 1 pins, expected 2

A full ``global_route`` on the routed database found no demand, so it did not
rebuild them. The stage therefore reads the SPEF and sets the source to
placement (``est::set_parasitics_src placement``).

Run
---

The stage ran on the database of run 48 with the scripts of commit e0f8eab,
on 4 threads. Its own lines::

  [INFO FLW-0983] eco: 8 port buffers, 2 clock gates to ICGx5_ASAP7_75t_L
  [INFO RSZ-0034] Found 4 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
  [INFO RSZ-0094] Found 5 endpoints with setup violations.
      final |  0 |  1 |  1 |  0 |  1 | +0.0% |  0.666 |  0.0 |  0.0 |  0 | reset_first$_DFF_P_/SI
  [INFO RSZ-0046] Found 97 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 83 hold buffers.
  [INFO FLW-0984] eco: 98 new, resized or moved cells, 107 nets unrouted, 95 new nets
  [INFO DRT-0199]   Number of violations = 1.
  Took 2294 seconds: detailed_route ...

Four of the eight port buffers went onto inputs (``tcp_data[38]``, ``[44]``,
``[57]`` and ``[119]``) whose nets already met only a hold delay cell
(HB4xp67), which sign-off counts as a buffer. The stage and the measurement
now keep such a port as it is, which was not run again. Hold repair ended at
+2.7 ps against its 10 ps margin. Legalization moved no cell more than 5 um.

The stage took 42 minutes, 38 of them in detailed routing, which swept the
whole die in its first three passes (503 violations after the first) and
then left the one M4 spacing violation at the memory pin that run 48 had.
The final report and GDS took another 4 minutes.

Results
-------

Figures are from ``scripts/eco_timing.tcl`` (``make eco-timing-wbm_slice``),
one session a corner, on each database with its own SPEF and the level's
mission constraints, and from sign-off. Paths through the memories rest on
their typical-only views and are estimates.

=======================================  ==============  ==============
figure                                   run 48          ECO
=======================================  ==============  ==============
setup at SS, worst                       -11.6 ps        -45.0 ps
setup at SS, endpoints that miss         36              367
setup at SS, total                       -161.3 ps       -5,801.7 ps
setup at TT, worst                       +56.1 ps        +57.3 ps
hold at FF, worst                        +0.9 ps         +3.3 ps
hold at SS, worst                        +15.4 ps        +15.3 ps
slew over 320 ps at SS, TT, FF (pins)    52, 53, 81      0, 0, 7
worst slew at FF                         370.3 ps        321.3 ps
register clock pins over 60 ps at TT     16              0
worst clock pin at TT (a gate's CLK)     203.2 ps        203.2 ps
ports without a buffer                   4               0
detailed-route violations                1               1
=======================================  ==============  ==============

Sign-off ran on the ECO's database and GDS with ``--only
slack,electrical,clocks,routing``, from a copy of the slice's configuration
whose [files] name the variant (17 minutes). It agrees with the table::

  fail setup/func/SS: -0.045016 ns (at least 0), u_stage/beat[125]$_DFF_P_/QN to
    u_stage/buffer[2148]$_DFF_P_/D; 367 of 21327 endpoints miss, by 5.802 ns in all
  fail slew/func/FF: 7 pins over; worst u_stage_u_gate_skid_u_icg_leaf760/SE 0.3213 ns (at most 0.32)
  slew/func/TT pass 53.427 ps (at most 60), u_crc/k_data[103]$_DFF_P_/CLK; 0 of 9946 pins over
  port_buffers pass 0 ports meet logic with no buffer or pad between
  fail rules/Metal_Spacing/M4: 1 ... inst:u_conn/u_state/u_macro and low_rdata[0] at 133.668 64.968 um

The clocks check failed only because its pending row no longer covers a
failure. Hold at the fast corner reads +3.3 ps there as well.

Slew, register clock slew at the typical corner and the port buffers are
mended, and hold gained 2.4 ps. Setup at the slow corner is worse, which makes
the result unfit for sign-off as it stands. Of the 367 endpoints that miss,
365 are in ``u_stage``. The worst path runs through a buffer that
``repair_design`` put on the fan-out net of ``u_stage/place6513`` to mend the
slew at ``clone9754/A`` (324.8 ps before)::

    25   22.3   23.6   36.4  424.3 v u_stage/place6513/Y (BUFx24_ASAP7_75t_SL)
   116  107.0   56.2   53.9  478.2 v wire9922/Y (BUFx24_ASAP7_75t_R)
    17   16.7   54.1  178.0  656.2 v clone9754/Y (BUFx4_ASAP7_75t_SL)
  ...
                             -45.0   slack (VIOLATED)

The setup pass that followed judged the new net from its placement estimate
and found only five endpoints to mend, ending at +0.7 ps. Once routed and
extracted, the wire from ``wire9922`` to ``clone9754`` alone takes over
100 ps. A placement estimate is therefore not safe for a new net of this
size on a routed database.

Not checked
-----------

Shift mode was not timed by ``scripts/eco_timing.tcl``: with ``scan_en``
held at 1, OpenSTA passes no clock edge through the platform's ICG, so the
gated registers go untimed (it read -10.1 ps of hold at FF on run 48, where
sign-off reads +0.9 ps). The clock slew at the gates' own clock pins (203.2 ps
at ``u_crc_20772__leaf208/CLK``, a clone driven by the gate that it was split
from) is outside what the stage changes and stays open. DRC, LVS, antenna,
IR drop and the logic checks were not run on the ECO's GDS. The script fails
when it cannot judge: given a SPEF cut after its first 100 nets it stopped
with ``FAIL 58317 loaded nets carry no parasitics``.

Next
----

Before the stage runs on the engine, the slice's setup must be recovered and
the slew repair kept from rebuffering a large net on an estimate alone. A
second round was tried in a scratch session on the ECO's own database and
SPEF, in which the slow corner read -45.02 ps and 366 endpoints to mend.
Its setup repair crashed::

  [INFO RSZ-0094] Found 366 endpoints with setup violations.
  Signal 11 received
  ... rsz::RepairSetup::repairSetup_Legacy(float, int, int, int, bool, int&, float, float&, char)

Untried are a setup margin in the stage's own repair, a limit on the
fan-out that ``repair_design`` may buffer, and removing ``wire9922`` before
a second round.

Second ECO, on run 54
---------------------

Run 59 is the stage on the routed slice of run 54 (``base``), which misses
sign-off on three items that need no new placement: setup at the slow corner
(-19.6 ps over 22 endpoints, worst ``u_crc/k_full[0]`` to
``u_crc/v_beat[225]``), slew over 320 ps on 12 pins at the slow corner
(worst ``u_ingress/_4215_/A``, 333 ps), and ``scan_out[0]`` to
``scan_out[3]`` without a port buffer. Hold at the fast corner is +6.1 ps.

Cause
~~~~~

Two trials on run 54's database showed why the stage of run 52 cannot simply
be run with buffering turned off. With the changed nets estimated from
placement, setup repair by threshold-voltage swaps alone stopped after four
swaps at +1.3 ps, while the same database read -11.5 ps over 16 endpoints on
the SPEF. Each swap makes the resizer estimate the nets of the swapped cell
again from placement, and that estimate drops most of the routed wire of the
59-load net behind ``u_crc/place5918``, which carries every failing path.

The second trial found that ``global_route -start_incremental`` marks every
net of a cell whose master changes, and ``-end_incremental`` then removes
their wires. After 48 swaps, 131 nets had lost their wires, among them the
critical nets of ``u_crc``, so the detailed route would have changed the very
wires on which the swaps had been judged.

Stage
~~~~~

The stage of commit 03a3ebe runs in two sessions on the same input
(``make eco-wbm_slice``). The first plans
the repair and writes the cells to be changed, with their new masters, to
``eco_swaps.txt``:

#. the driver of each pin over 320 ps is sized up within its own family and
   threshold voltage, to the first size that brings every pin of its net 10%
   under the limit on the SPEF (``ECO_SLEW_MARGIN``);
#. ``repair_timing -setup`` with ``-sequence vt_swap,sizeup``,
   ``-skip_buffering``, ``-skip_gate_cloning``, ``-skip_pin_swap``,
   ``-skip_buffer_removal`` and ``-skip_size_down``, a margin of 5 ps
   (``ECO_SETUP_MARGIN``), and the parasitics source set to
   ``detailed_routing``, so that the nets of a swapped cell keep their
   extracted values.

The second session swaps the threshold-voltage twins of the plan before the
incremental global route. Twins are cells whose masters have the same size
and pin shapes (the ASAP7 twins differ only in their implant layers), and
they keep their wires. It then resizes the other cells of the plan, adds the
port buffers, repairs hold only where it misses (margin 0, where the flow's
10 ps margin had added 83 buffers in run 52), legalizes the new and resized
cells alone, and unroutes only their nets. Before the detailed route it
waits until 24 GB of memory are free (``ECO_ROUTE_MEMORY``).
``make eco-repair-wbm_slice`` stops before the detailed route and times the
result on the input's SPEF, in which the four new port nets carry no
parasitics, so its figures are estimates.

The plan's own lines::

  [INFO FLW-0988] eco: u_ingress/tcp_ready$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L, 197.5 ps
  [INFO FLW-0988] eco: u_ingress/_2354_ INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, 188.5 ps
  [INFO FLW-0988] eco: place7242 BUFx5_ASAP7_75t_L to BUFx8_ASAP7_75t_L, 268.4 ps
  [INFO FLW-0989] eco: 3 drivers sized up for slew, 0 pins left:
  [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove
  [INFO RSZ-0094] Found 49 endpoints with setup violations.
      final |  0 | 89 |  0 |  0 |  0 | +0.0% |  5.196 |  0.0 |  0.0 |  0 | u_cfg/request_wdata\[17\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 89 instances: 3 up, 0 up match, 0 down, 86 VT

and those of the second session::

  [INFO FLW-0992] eco: 86 threshold-voltage swaps, 6 resized cells from the plan
  [INFO FLW-0990] eco: 4 port buffers
  [INFO RSZ-0033] No hold violations found.
  [INFO FLW-0984] eco: 10 new, resized or moved cells, 86 threshold-voltage swaps in place, 23 nets unrouted, 4 new nets

The 49 endpoints are those under the 5 ps margin. Of the 86 swaps, 77 are in
``u_crc`` and 7 are hold delay cells on the ``cfg_wdata`` inputs, whose
paths were within the margin. All 86 go to SLVT. The port buffers are
``BUFx2_ASAP7_75t_L``, as in run 52, and no other cell was added.
Legalization moved no cell more than 5.9 um.

Route
~~~~~

The first detailed route of run 59 stopped in its first pass, 9 minutes in,
with 251 violations left at 90% of the die::

  [ERROR DRT-1231] Pin u_stage_u_gate_head_u_icg_leaf776/CLK does not have access point

The clock gate stands over 60 um from every changed cell. Its enable net,
driven by the sized-up ``load_slew7625``, was the only one of its nets
without wires, so the router had to find access to every pin of the gate
again. A second route (commit f286795) also unrouted every other net of each
cell on an unrouted net::

  [INFO FLW-0984] eco: 10 new, resized or moved cells, 86 threshold-voltage swaps in place, 23 nets unrouted, 4 new nets, 651 nets of their cells unrouted

It stopped at the same pin after 10 minutes, with 1,665 violations at 90% of
its first pass, so commit a3a3998 takes that change back. In run 54's DEF the
wires of four other nets (``net7328``, ``u_bw/_00500_``,
``u_stage/_00551_`` and ``u_stage/_06129_``) lie on M2 and VIA23 within
0.2 um of the pin's M2 shape. The router built the pin's access points
before any of them existed in run 54, whereas here it meets them as fixed
wires. The first session peaked at 20.9 GB. The second waited about 35
minutes for memory while two other detailed routes ran.

Results
~~~~~~~

Figures are from ``scripts/eco_timing.tcl``, one session a corner with the
mission constraints. Run 59's are from ``make eco-repair-wbm_slice`` (commit
03a3ebe) on the database before its detailed route, timed on run 54's SPEF,
and are estimates. Paths through the memories rest on their typical-only views.

=======================================  ==============  ================
figure                                   run 54          run 59, estimate
=======================================  ==============  ================
setup at SS, worst                       -19.6 ps        +5.1 ps
setup at SS, endpoints that miss         22              0
setup at SS, total                       -152.5 ps       0.0 ps
hold at FF, worst                        +6.1 ps         +6.1 ps
hold at SS, worst                        +21.2 ps        +21.2 ps
slew over 320 ps at SS, TT, FF (pins)    12, 0, 0        0, --, 0
worst slew at SS                         333.2 ps        292.0 ps
ports without a buffer                   4               0
cells added                              --              4
cells swapped or resized                 --              92
=======================================  ==============  ================

Not checked
~~~~~~~~~~~

Run 59 has no routed database, so its routed timing, slew, port buffers,
detailed-route violations and sign-off are not known, and the pending rows
keep run 54's figures. The figures above come from the database before the
detailed route, timed at SS and FF only. Shift mode, DRC, LVS, antenna and IR
drop were not run. SLVT rises by 86 cells, against 10,867 in run 54's
netlist.

Untried are unrouting the nets whose wires cover the pins of each cell on an
unrouted net, and destroying every signal wire while the router's guides are
kept.

Third ECO, every wire rerouted
------------------------------

Run 62 is the stage of commit 5c08831 on run 54's routed slice, with
``ECO_REROUTE_ALL`` (the default since). After the repair and the
legalization the stage destroys every signal wire and routes the whole
block globally again before the detailed route, so that no pin meets wires
that the router did not lay itself, as the clock gate of run 59 did. The
plan and the repair are those of run 59.

The detailed route ended with no violation after 86 minutes on three threads
and peaked at 21 GB. Figures are from ``scripts/eco_timing.tcl`` on the
routed database and its own SPEF, one session a corner.

=======================================  ==============  ==============
figure                                   run 54          run 62
=======================================  ==============  ==============
setup at SS, worst                       -19.6 ps        -7.3 ps
setup at SS, endpoints that miss         22              11
hold at SS, worst                        +21.2 ps        +24.4 ps
hold at FF, worst                        +6.1 ps         -2.1 ps (1)
slew over 320 ps at SS (pins)            12              0
ports without a buffer                   4               0
register clock pins over 60 ps at TT     --              1
detailed-route violations                0               0
=======================================  ==============  ==============

A full rerouting moves every wire of the critical nets, so the slack of the
plan (+5.1 ps, judged on run 54's wires) is not kept. The 5 ps margin of the
plan did not cover that. The database and its sign-off run were lost when the
machine was replaced, before the sign-off run ended, and run 65 rebuilds the
slice from its RTL through the same stage.
