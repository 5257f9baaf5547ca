Partitions on zero input minimums
=================================

The rebudget's first version gave the early input groups of both partitions
negative minimum delays, and neither partition could meet them (records
"Slice on the rebudget" and "Engine on the rebudget"). Commit 228d08d sets
every input minimum of both partitions back to 0, in their constraints and
in their sign-off port entries, and leaves the maximum delays of the
rebudget as they were. The hold of paths across a boundary is then the top's
to close. Runs 87 and 88 are the ECO steps of the routed slice of run 75 and
the routed engine of run 78 on those constraints, each on four threads, with
hold repaired to 10 ps in the slice and 15 ps in the engine.

Run 87, the slice's ECO
-----------------------

The plan swapped three cells to a faster threshold voltage and sized up two,
and found no clock gate and no driver to size for slew. The second session
buffered the eight scan ports and inserted 88 hold buffers, and repair left
three shift-path endpoints below the margin::

  [INFO RSZ-0032] Inserted 88 hold buffers.
  [INFO FLW-0984] eco: 98 new, resized or moved cells, 3 threshold-voltage
                  swaps in place, 98 nets unrouted, 96 new nets

The first attempt of this run stopped at DRT-1231 on ``u_bw/entry[130]/SE``
(run 76), so ``net7266``, the scan-enable leaf that feeds it, was unrouted
by name as well. The detailed route then ended with no violation after six
passes (321, 36, 38, 2, 2, 0) in 57 min. The step's own timing sessions
(``make eco-timing-wbm_slice``, the routed database and its SPEF):

==============================  ===========  ===========
figure                          before       after
==============================  ===========  ===========
setup at SS                     -30.0 ps     -18.2 ps
endpoints under 0 at SS         33           8
hold at FF                      -14.9 ps     +4.6 ps
hold at SS                      -13.2 ps     +18.2 ps
hold at TT                      -13.7 ps     +11.1 ps
ports without a buffer          8            0
slew over the limit             0            0
==============================  ===========  ===========

The ECO mended run 75's misses inside the slice (header beat to delineation
state). The 8 setup endpoints that remain are port inputs: ``scan_in`` to the
SI pins of its first flops, which mission mode times as well, and
``cfg_wdata`` to the cfg request register. Their registers are clocked 62 ps
ahead of the registers' mean arrival, which the budget counts from, and the
ECO's hold repair put a buffer of 29.5 ps on ``scan_in[0]``::

  0.6990  0.9945 ^ input external delay
  0.0295  1.0296 ^ hold9434/Y (BUFx2_ASAP7_75t_R)
  0.0431  1.0727 ^ eco_port_scan_in_0_/Y (BUFx2_ASAP7_75t_L)
          1.1223 ^ u_cfg/request_wdata[29]$_DFF_P_/CLK
         -0.0182   slack (VIOLATED)

The port registers need their clock at the mean, as the rebudget section of
the specification says, or the budget a few ps more inside.

Sign-off
--------

``signoff run signoff/wbm_slice.toml -j 4`` ran whole on run 87's database
(commit 3428eed, 74 min). It failed on structure alone besides slack::

  FAIL  structure    fail undriven: eco_port_scan_in_1_.A, hold9433.A,
                     hold9434.A, hold9435.A; fail drivers: scan_in[0] to [3]
  OPEN  slack        setup/func/SS: -18.2 ps, scan_in[0] to
                     u_cfg/request_wdata[29]/SI, 8 of 21,425 endpoints

The ECO step had put each scan port on a new net and left the net that bears
the port's name inside the port buffer, and ``write_verilog`` joins a port
only to the net of its own name. The netlist therefore cut the scan inputs
off their buffers, and the scan check of this repository failed every chain
of the slice and of the top on it (about half the bits wrong from the first
one), while it passed on run 75's database. ``scripts/net_names.tcl`` now
gives each port's net its port's name, the ECO step does the same for new
port buffers, and the scan check's netlist export renames such nets in its
copy. Run 87's fill database was renamed so, and its final report and GDS
written again. ``signoff run --only structure,equiv,slack,electrical,clocks,
lvs,crossings,constrained,sdc,exceptions,parasitics,corners`` then passed all
but slack, which stayed at -18.2 ps on the same 8 endpoints. Every other
check of the whole run passed, DRC, LVS, IR drop, power, the benches,
gate-level simulation and mutants included. The scan check passes the four
chains of the renamed database (2,486 to 2,487 flops each).

The hold step of commit 8138926 puts a buffer at each endpoint that
``repair_timing -hold`` leaves under its margin with over 100 ps of setup
slack. It inserted none in this run, and its log did not say why, so the
step now logs how many endpoints it finds in each round.

Run 88, the engine's ECO
------------------------

The plan swapped 52 cells to a faster threshold voltage and sized 12, and
setup stayed at -45.9 ps in the plan's own session. The worst paths run from
bank 0's context word, through twelve levels of logic, to one NOR2x2 that
drives the enables of five clone clock gates of the hand-off queue at 128 ps
of slew, and from the crossbar's fill stage to the banks' fill entries. The
gates on them are at the fastest threshold voltage and the largest NOR2, so
sizing cannot mend them. A trial that let the setup repair buffer after the
plan stopped in the incremental global route::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

and was taken out again. The second session buffered the four ``scan_out``
ports and inserted 932 hold buffers. It left 122 endpoints under the 15 ps
margin, none of them with the 100 ps of setup slack that the step's own
buffers need, so the step added none. Its first detailed route, around the
old wires with ``net6863`` (the scan-enable leaf of ``u_port1/head[13]``)
unrouted, stopped in its second pass at another pin::

  [ERROR DRT-1231] Pin g_bank\[3\].u_bank/op1_row\[2\]$_DFF_P_/D does not have access point

The run was then made again with every signal wire removed and a new global
route of the whole block (``ECO_REROUTE_ALL=1``). The detailed route ended
with no violation after seven passes (16,590, 2,840, 2,227, 79, 9, 9, 0) in
2 h 11 min, beside the top's route. The result is worse than its input:

==============================  ===========  ===========
figure                          before       after
==============================  ===========  ===========
setup at SS                     -45.4 ps     -79.1 ps
endpoints under 0 at SS         34           91
hold at FF                      -20.8 ps     -31.1 ps
hold at SS                      -11.2 ps     -11.3 ps
slew over the limit at SS       0            39 pins
ports without a buffer          4            0
==============================  ===========  ===========

The new global route needed extra passes to clear its overflow around the
932 new cells, and the detailed route followed it rather than the wires that
the repair had judged, so the paths that the plan had brought close moved
again, and 39 pins (worst 424.8 ps at ``g_bank[1].u_bank/_6083_/A``) lost
their slew. Run 88 is therefore no improvement on run 78. An ECO that keeps
the old guides, as its first attempt did, with the DRT-1231 nets unrouted by
name, is the next step, and the setup of the hand-off queue's gate enables
needs a change at placement, such as one enable flop for each clone. Its
port nets were renamed by ``scripts/net_names.tcl`` as for the slice.

``signoff run signoff/wbm_engine.toml --only structure,equiv,slack,
electrical,clocks,lvs,crossings,constrained,sdc,exceptions,parasitics,
corners,placement,routing,grid,size,power,ir -j 6`` on the renamed run 88
(commit 186b01c, 16 min) confirms the step's figures: setup -79.1 ps at SS
on 91 endpoints, hold -31.1 ps at FF on 115, and 39 slew pins at SS. Every
other check of that list passed, structure, equivalence and LVS included,
and IR drop reads 0.36% (power 86.7 mW), so the engine's pending row for
IR drop no longer holds. The benches, gate-level simulation, mutants, the
register comparison and DRC were not run on run 88.

Engine, runs 89 and 91
----------------------

Run 89 made the engine's ECO on run 78 again, with the same plan and
repair, around the old wires (``ECO_REROUTE_ALL=0``) and with both nets of
run 88's DRT-1231 stops unrouted by name (``net6863`` and
``g_bank[3].u_bank/_1705_``, the D net of ``op1_row[2]``). Its detailed
route ran three passes (2,757 and 319 violations after the first two) and
then stopped at a third pin that the ECO had not touched::

  [ERROR DRT-1231] Pin g_bank\[2\].u_bank/context_lo\[53\]$_DFF_P_/SI does not have access point

Run 91 therefore removed every signal wire, as run 88 did, but routed along
the guides that the block already held from its own global route and the
ECO's incremental one (``ECO_REROUTE_ALL=guides``, now the engine's
setting). Every net had guides (47,752 of 47,752). The route needed 21
passes and 1 h 54 min to reach no violation (17,176, 2,815, 2,310, 100, 8,
then 1 until the last pass), and the result is the worst of the three:

==============================  ===========  ===========  ===========
figure (make eco-timing)        run 78       run 88       run 91
==============================  ===========  ===========  ===========
setup at SS                     -45.4 ps     -79.1 ps     -283.3 ps
endpoints under 0 at SS         34           91           65
hold at FF                      -20.8 ps     -31.1 ps     -29.0 ps
slew over the limit at SS       0            39 pins      32 pins
worst slew at SS                --           424.8 ps     710.7 ps
==============================  ===========  ===========  ===========

The worst slew is at ``hold16020/A``, a hold buffer's input. The guides of
the nets that the repair made were those of the incremental global route
around a routed block, and the detailed route, which had every wire to
place again, left such nets long. So no ECO of these three kept what the
repair had judged. Run 88 stays the engine's final database, and run 91's
was kept aside. The setup of the hand-off queue's clock-gate enables is not
an ECO's to mend either (run 78: the launching register is clocked by a
leaf buffer at 121 ps, 146 ps after the gate clone that captures), so the
engine needs its placement and clock tree again.

Slice, run 95
-------------

Run 95 made the slice's ECO on run 75 again, with the same plan, after the
slice was given ``ECO_HOLD_SETUP_MARGIN = 10``, so that hold repair leaves
10 ps of setup on every path it buffers. The repair inserted 77 hold buffers
(88 in run 87) and left 14 endpoints under the hold margin with no setup to
spare::

  [INFO RSZ-0032] Inserted 77 hold buffers.
  [INFO FLW-0999] eco: round 0, 14 endpoints under the hold margin, 0 with setup to spare
  [INFO FLW-0984] eco: 87 new, resized or moved cells, 3 threshold-voltage
                  swaps in place, 84 nets unrouted, 85 new nets

Every signal wire was routed again (the step's default), in seven passes
(18,805, 2,994, 2,051, 69, 4, 4, 0) and 2 h 9 min on four threads. The
step's timing sessions (``make eco-timing-wbm_slice``):

==============================  ===========  ===========
figure                          run 87       run 95
==============================  ===========  ===========
setup at SS                     -18.2 ps     -5.2 ps
endpoints under 0 at SS         8            3
TNS at SS                       -62.5 ps     -8.2 ps
hold at FF                      +4.6 ps      +1.2 ps
hold at SS                      +18.2 ps     +4.2 ps
register clock pins over 60 ps  0 at TT      1 at TT
==============================  ===========  ===========

The worst endpoint is now inside the slice, ``u_crc/k_beat[106]`` to
``u_crc/v_beat[301]`` (-5.2 ps), with ``scan_in[2]`` to the SI pin of
``u_crc/evt_valid`` (-2.5 ps) behind it. The clock pin over 60 ps at TT is
the connection-state memory's (``u_conn/u_state/u_macro/clk``, 61.8 ps),
whose leaf net the whole reroute laid anew. Run 95 is the slice's final
database from here on, and the slice's views were written again from it.

Engine, whole sign-off run
--------------------------

Run 88 had been judged only by the layout and timing checks of sign-off.
A whole ``signoff run`` then ran on it in the checkout of commit ccd72d1
(figures recorded). Every check passed except the two that were already
listed, slack (-79.1 ps setup at SS on 91 endpoints, -11.3 ps hold at SS on
5 task port inputs) and electrical (39 pins over the slew limit at SS).
Static IR drop is 0.36% on VDD.
