Top placement on the retimed RTL
================================

Runs 33 to 39 placed the top again after the far-slice reset had been retimed
in the RTL (commit 93cef90), with partition views written from the clock-tree
databases of the slice (run 28) and the engine (run 29 for runs 33 to 37, run
32 for runs 38 and 39), one corner a session. Setup is at the slow corner with ideal
clocks and estimated wires, at three threads.

Far channel stages
------------------

Run 33 ended its repair at -189.3 ps. The eastern slices' cfg, response and
event stages in the channels beside the engine still took their synchronous
reset from the core reset flop in the top region::

  0.0 ^ core_rst_n$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
  161.7  334.7 v place8598/Y (BUFx12f_ASAP7_75t_SL)
  230.0  770.6 v g_far[3].u_evt_west/_20_/Y (AND2x4_ASAP7_75t_SL)
  210.0 1029.6 v place7647/Y (BUFx6f_ASAP7_75t_SL)
  -189.3   slack (VIOLATED)

Each stage now takes its reset from the reset flop beside it (commit 4301c39),
so every reset wire from the top region ends on a single flop. The eastern
slices see the reset no later than before, since their own reset already came
through those two flops. Every top bench run and the mutants pass on the
change.

The second worst path of run 33 ran from a far channel stage to ``scan_out[2]``
(-259.6 ps in run 34's first repair pass): the scan stitch walks each chain out
from its pin and back, and in the narrow sector of chain 2 every flop lay on
the outward side, so the chain ended 400 um from its pin, against the mission
budget of 445 ps outside. The stitch now ends each chain on the flop nearest its
scan_out pin (commit a8ba307).

Event queue
-----------

Run 34 ended at -62.3 ps, on the top's event queue, from a holding register to
a queue entry. Its cells lay between x 16 and 426 um: the holding registers had
followed the slice events that load them, and the round-robin select that
reads them in the same cycle crossed the strip to the queue in the top region.
Registering the arrivals first (commit be36e1c) only moved the holding
registers further out with them (run 36, -154.5 ps, arrival and holding
registers between x 39 and 426 um).

A placement region over the top region made the global placer diverge twice,
over the bitmap and beside it (run 37)::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Run 38 draws the queue's cells into the rows east of the bitmap and the first
channel after global placement, in their placed order, and lets detailed
placement legalize them (``flow/viperfish_wbm/post_global_place.tcl``). The
long wires then end on the arrival registers, which have the whole cycle.

Clock tree
----------

Run 35 stopped in the clock tree step, because the tree builder put level
buffers and long-wire buffers over the partitions, where the top has no rows,
and the flow legalizes them with the stock reach of 27 um::

  [INFO DPL-0035]  clkbuf_3_6_2_clk
  [ERROR DPL-0036] Detailed placement failed.

The top's clock step now legalizes with a reach of 140 um, more than half the
engine's width (``flow/viperfish_wbm/clock.tcl``).

Run 38 placed with the queue drawn west at -70.4 ps. Its worst paths were then
the cfg words from ``u_apb_regs`` to the far stages west of the engine, about
370 um with repeaters only in the channels::

  147.2  310.0 v place8297/Y (BUFx6f_ASAP7_75t_SL)
  156.1  492.2 v place8295/Y (BUFx16f_ASAP7_75t_SL)
  243.3  735.6 v rebuffer10686/Y (BUFx10_ASAP7_75t_L)
  -70.4   slack (VIOLATED)

Each hop between channels is about 180 um. The flow estimated those wires
with the platform's signal average of 32 ohm/um, while the partitions leave
the top only M6 and M7 over them, at 12 ohm/um. Run 39 estimates the top's
signal wires with M6 and M7 in every placement step
(``flow/viperfish_wbm/wire_rc.tcl``), which also applies to the short nets in
the top region and is slightly optimistic there. Global routing, which assigns
the layers, has not run on this placement, so +29.9 ps is an estimate until
then.

==========================  ========  ========  ========  ========  ========
figure                      run 33    run 34    run 36    run 38    run 39
==========================  ========  ========  ========  ========  ========
placement WNS (ps)          -189.3    -62.3     -154.5    -70.4     +29.9
placement TNS (ps)          -881      -3,246    -5,751    -683      0
hold at FF (ps)             10.3      21.4      15.6      11.0      21.1
cells                       13,983    14,225    14,097    14,255    13,120
SLVT share                  26.9%     26.3%     26.1%     24.8%     22.6%
==========================  ========  ========  ========  ========  ========

The clock tree of run 38 failed in hold repair::

  final |       3 |    4460 |            0 |    +0.3% | -351.683 | -116097.680 | u_slice3/bw_ready
  [ERROR RSZ-0060] Max buffer count reached.

The top's clock step takes the partitions' clock pins off the tree like the
memories' and hangs them on a leaf net afterwards, so a partition's registers
run their own tree's insertion behind the top's. The worst endpoint is a slice
pin that meets a top input directly (``u_slice3/bw_ready``), which fits that
cause, but no path report has confirmed it. The plan's trunk, which offsets
each partition pin by its insertion, is not built yet, and no tree has been
tried on run 39.

Run 40 kept the partitions on the tree as sinks with the insertion of their
views (461 ps for the slice and 494 ps for the engine at the slow corner) and
built it with insertion delays, as the plan's trunk intends. The builder added
259 delay buffers to balance the top's registers against the partitions, and
the repair failed in the same way::

  final |      54 |    1054 |      143 |      3 |    15 |    +0.0% | -261.685 |    -9306.0 |   -25939.8 |    384 | u_slice3/bw_ready
  final |       2 |    4343 |            0 |    +0.3% | -348.642 | -61850.848 | g_far[2].u_evt_west/out_data[3]$_DFF_P_/SI
  [ERROR RSZ-0060] Max buffer count reached.

The change was not kept. Both attempts leave the top without a clock tree,
and the partitions' own insertion, at three times the planned 150 ps, is the
first thing to bring down.
