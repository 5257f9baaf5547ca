Engine, port register clocks and the second and third ECOs (runs 109 and 110)
==============================================================================

Run 103, the engine's routed ECO of run 101, missed setup by 34.1 ps at SS on 45 endpoints, hold by
27.1 ps at FF on 94 and the slew limit on 40 pins at SS (whole sign-off run in the checkout of
767ec9c). Each class was traced to its cause on run 103's database and sign-off's own parasitics,
one openroad session a corner.

Causes
------

Setup. Every failing endpoint starts at one of three registers. ``g_bank[3].u_bank/context_lo[33]``
and ``g_bank[0].u_bank/context_lo[22]`` are SDFHx1 flops that drive 22.8 fF, so their output slews
at 229 ps and the next gate takes 183.5 ps. Synthesis keeps the scan flops out of its choice
(``SDF*`` is not used), so no repair had ever sized a register. Their paths end at the enables of
the hand-off queue's clock-gate clones. The third, ``u_xbar/g_fill_stage[2].u_stage/out_data[35]``,
reaches ``g_bank[0]`` and ``g_bank[1]`` over a 110 um wire from a BUFx6f at x 88 um to the
gate at x 198 um, which takes 133.9 ps, and no size mends a wire.

Hold. All 94 endpoints are port registers: 75 ``u_ctrl/task_in`` and 16 ``u_ctrl/cfg_in``
flops behind the task and cfg ports on the west edge. Their leaves hang on a level-5 buffer at x
18 um that drives 18 leaves (36.7 fF), the farthest 15 um away at the edge, so the leaves see an
input slew of 81 ps at FF and clock the port registers 30 ps after the register that sign-off takes
as the reference of the port budgets (the mean arrival). With the minimum input delay of 0, the
direct path (a port buffer, 17 ps at FF) then misses hold:

::

  clkbuf_5_2_0_clk/Y (BUFx8)      0.1569
  clkbuf_leaf_11_clk/Y (BUFx12)   0.2112   input slew 81 ps
  u_ctrl/task_in[62]/CLK          0.2122   reference register 0.1818
  slack (VIOLATED)               -0.0271

Hold buffers on these inputs cost their setup at SS, where the same inputs have 27 to 49 ps, so the
ECO of run 101 left 122 endpoints under its margin.

Slew. The 40 pins are on 15 nets that the whole reroute of run 101 lengthened. Some have routed
wires far longer than their pins are apart (``u_ctrl/_0504_``, 14 um apart, 33 fF of wire), others
run up to 80 um from a repeater (``u_port0/net10577``, 50 fF). ``repair_design`` left every net that
carries the SPEF's parasitics.

Fixes
-----

Run 109 (``make eco2-final-wbm_engine``) is a routed ECO on run 103 around the old wires:

* The setup plan may size registers (``ECO_SIZE_REGISTERS``). It reached +6.3 ps on run 103's SPEF
  with 17 threshold-voltage swaps and 10 resized cells.
* Every parent buffer with at least three leaves of port registers gives those leaves a BUFx12 of
  its own beside them, fed from the parent's input net (``ECO_PORT_LEAF_GROUP``). Five parents
  gave up 46 leaves.
* ``repair_design`` and a setup repair that may buffer follow on placement estimates for the new
  nets (``ECO_SETUP_BUFFERING``), then the hold repair.

Its detailed route ended with no violation after 58 min (3,934, 610 and 467 violations after the
first three passes). Sign-off's ``slack``, ``electrical`` and ``clocks`` items, run on its database:

::

  fail setup/func/SS: -0.01449 ns, g_bank[0].u_bank/context_lo[22]$_DFF_P_/QN to
       g_bank_0_u_bank_u_handoff_queue_347__leaf71/ENA; 9 of 18825 endpoints miss
  fail hold/func/FF: -0.015611 ns, tp_wdata[47] to u_ctrl/task_in[62]$_DFF_P_/D; 73 of 18825 endpoints miss
  fail slew/func/SS: 16 pins over; worst u_ctrl/_4535_/A 0.5725 ns (at most 0.32)

The new feed clocks ``u_ctrl/task_in[62]`` 10.4 ps earlier at FF (0.2018 ns), less than planned,
because the feed buffer drives its 14 leaves through 26 fF and takes 38.6 ps. Every one of the 73
remaining hold misses has at least 2.5 times its miss in setup slack at SS (the tightest,
``task_in[34]``, misses hold by 1.3 ps and has 21.4 ps of setup).

Run 110 (``make eco3-final-wbm_engine``) is a third ECO on run 109, routed around its wires. It repairs hold with a margin of
3 ps and lets the repair take setup down to 2 ps, and each slew net that carries routed parasitics
gets a buffer halfway to its loads where its far load is over 40 um away, or loses its wire and is
routed again (``ECO_SLEW_SPLIT``).

=====  ======================  ======================  ==============  =========================
run    setup at SS             hold at FF              slew pins (SS)  source
=====  ======================  ======================  ==============  =========================
103    -34.1 ps, 45 endpoints  -27.1 ps, 94 endpoints  40              whole sign-off run,
                                                                       767ec9c
109    -14.5 ps, 9 endpoints   -15.6 ps, 73 endpoints  16              whole sign-off run,
                                                                       6bc9a20
=====  ======================  ======================  ==============  =========================

The whole sign-off run of run 109 also fails an item that run 103 passed, the skew of the port
registers from the mean arrival at SS:

::

  fail port_skew/func/SS/clk: 0.050448 ns (at most 0.04445), u_ctrl/task_in[45]$_DFF_P_/CLK at
       0.2724, mean 0.3229; 56 of 720 port registers over

The fed leaves clock the west port registers 50.4 ps before the mean at SS, while at FF the same
registers still arrive after the reference. Their clock wires to the west edge are long, and wire
delay scales less from FF to SS than the cells of the rest of the tree, so no single feed point
suits both corners. The remedy is at the tree itself: shorter clock wires to the edge, which the
engine's next clock-tree run has to give, rather than a later ECO.

The repair of run 110 fitted 24 delay cells, buffered 10 slew nets halfway and rerouted 2, and read
+2.5 ps of setup and +0.3 ps of hold on its estimates. Its detailed route went from 985 violations
after the first pass to 1 after the 22nd and to none after the 34th. Sign-off's ``slack`` and
``electrical`` items on its database:

::

  fail setup/func/SS: -0.043706 ns, tp_wdata[60] to u_ctrl/task_in[75]$_DFF_P_/D; 17 of 18825 endpoints miss
  fail hold/func/FF: -0.00185 ns, tp_half to u_ctrl/task_in[79]$_DFF_P_/D; 5 of 18825 endpoints miss
  fail slew/func/SS: 4 pins over; worst u_ctrl/_4535_/A 0.4746 ns (at most 0.32)

The fitted cells closed hold to within 1.9 ps, but their routed wires cost the same inputs 46 ps
more setup at SS than the estimate that fitted them, so the window that the cells were fitted
into was narrower than the estimate's error. Run 110 is therefore not taken as the final
database. It keeps run 109's fed leaves and fails the port-skew item too (51.0 ps at ``u_ctrl/task_in[45]``,
56 of 720 port registers over).

=====  ======================  ======================  ==============  =========================
run    setup at SS             hold at FF              slew pins (SS)  source
=====  ======================  ======================  ==============  =========================
110    -43.7 ps, 17 endpoints  -1.9 ps, 5 endpoints    4               sign-off slack and
                                                                       electrical items
=====  ======================  ======================  ==============  =========================

Not checked
-----------

Run 110 has no whole sign-off run, only its ``slack``, ``electrical`` and ``clocks`` items. The leaf feed was judged on placement estimates before its
route, where it read -0.55 ps of hold, and the routed clock wires took 15 ps of that back.
