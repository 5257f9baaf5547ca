Engine clock tree in the channels
=================================

Run 78 missed setup by 45.4 ps at SS after routing, and its ECO (run 88) by
79.1 ps (record "Partitions on zero input minimums"). Runs 100 and 101 take
run 78's placed database (RTL of commit be36e1c) through the clock tree and
global routing again, run 100 with the flow as it stood and run 101 with the
tree kept inside the channels between the memory columns. Run 101 was then
routed and finished. Both ran on four threads, and neither had an ECO step
or a sign-off run.

Cause
-----

The tree builder estimates straight wires, but between two channels of the
engine a wire must go round the memory columns through the band south of
them. Two faults followed on run 78's global-route database (SS, global-route
parasitics, the constraints in force).

The flow hangs each memory on the leaf net of the nearest register after the
tree is built. The memories' clock pins lie at their north ends
(y = 128.4 um), and the leaves so chosen sat at y = 41 um to 85 um, so each
of those leaf nets took 40 um to 90 um of extra wire::

  clocknet clkbuf_leaf_48_clk  wire 116.7 ps, slew 265.5 ps   (bank 0 fill memory)
  g_bank[0].u_bank/u_context/u_macro  pin (116.7, 128.4)  leaf clkbuf_leaf_87_clk at (121.8, 85.6)
                                      arrival 453.4 ps, slew 121.4 ps

The memories were clocked 400 ps to 463 ps after the root, against a mean of
357 ps for free registers and 391 ps for gated ones. The same late clock set
the hold misses into the memories at FF (``sweep_addr`` into the context
memory's ``addr_in``).

Legalization had also put one tree buffer, ``clkbuf_5_15_0_clk``, at
x = 80.5 um, west of bank 1's memory columns, while all ten of its leaves
stood at x = 121 um on their east side::

  fanout  cap    slew   delay  time
    10    38.9   67.2   37.5   275.2 ^ clkbuf_5_15_0_clk/Y (BUFx8_ASAP7_75t_L)
                 195.1  62.9   338.1 ^ clkbuf_leaf_87_clk/A (BUFx12_ASAP7_75t_L)
    12    42.9   52.2   64.7   402.8 ^ clkbuf_leaf_87_clk/Y

Together they launched ``context_lo[21]`` at 461.1 ps into the enable of a
hand-off queue clock-gate clone clocked at 297.8 ps. That enable net, one
NOR2x2 driving five gate enables over 58 um, reached 110 ps to 123 ps of
slew, at which the gate's setup is 58.7 ps (47.5 ps at 20 ps of slew).

Change
------

``flow/common/clock_channels.tcl``, sourced after the tree in
``post_cts.tcl`` where ``CLOCK_CHANNELS = 1`` (the engine only), finds the
memory columns and the band from the macros. It moves each tree buffer whose
sinks share one channel into that channel, moves the sinks of a leaf that
stand in another channel to the nearest leaf there, and hangs each memory on
the free leaf with the least wire to its pin, counting the way round through
the band::

  [INFO FLW-0965] clock channels: 6 memory columns, 1 tree buffers moved into
                  their sinks' channel, 3 of 3 sinks moved to a leaf in their own channel
  [INFO FLW-0967] clock channels: g_bank\[1\].u_bank/u_context/u_macro on clknet_leaf_87_clk, 3.7 um

The memories' leaves are now 3.7 um to 43.2 um from their pins.

Results
-------

At global route, read by ``scripts/grt_timing.tcl`` on each database with the
same constraints (hold repair after the tree included):

=================================  ===========  ===========  ===========
figure                             run 78       run 100      run 101
=================================  ===========  ===========  ===========
setup at SS                        -53.2 ps     -69.4 ps     -10.5 ps
TNS at SS                          -8,462 ps    -22,087 ps   -42.7 ps
setup endpoints under 0            467          504          6
hold at FF                         -25.0 ps     -61.7 ps     -32.5 ps
hold endpoints under 0             406          546          153
hold buffers after the tree        --           7,060        3,170
worst clock wire delay             116.7 ps     --           45.9 ps
worst memory clock slew            264 ps       --           110 ps
=================================  ===========  ===========  ===========

Run 78's database had been repaired against the rebudget's first input
minimums, so run 100, the same flow on the constraints in force, is the
fair comparison. The hand-off enable path passes in run 101 (+16.1 ps), and
its six misses are all ``fill_entry`` registers behind the crossbar's fill
multiplexer, which is placed as a chain across the engine (x = 197.8 um to
100 um, 44.7 um, 194.5 um and 48.9 um) and launched about 50 ps after its
capture. The clock change does not reach that path.

Run 101's detailed route ended with no violation after seven passes (16,205,
2,627, 2,041, 92, 15, 5, 0) in 2 h 5 min and 17.5 GB. Its routed database and SPEF, read
by ``scripts/eco_timing.tcl`` in one session a corner, against run 78 at the
same stage:

=================================  ===========  ===========
figure                             run 78       run 101
=================================  ===========  ===========
setup at SS                        -45.4 ps     -28.1 ps
TNS at SS                          -647.0 ps    -100.8 ps
setup endpoints under 0            34           11
hold at FF                         -20.8 ps     -26.6 ps
hold endpoints under 0 at FF       145          141
slew over the limit (SS)           0            0
clock slew at TT, worst            204.0 ps     88.1 ps
clock pins over 60 ps at TT        63           47
register clock pins over 60 ps     11           8
=================================  ===========  ===========

The worst clock slew left at TT is at a memory's clock pin
(``g_bank[0].u_bank/u_page_map/u_macro/clk``), on a leaf that now reaches
43 um to it.

ECO of run 101 (run 103)
------------------------

``make eco-wbm_engine`` ran on run 101 on four threads, beside the top's
ECO and its sign-off. The first attempt was killed by the kernel for memory
13 minutes into the detailed route (``Out of memory: Killed process ...
(openroad.bin) ... anon-rss:15045360kB``), and the same command ran again.
The repair resized 13 cells, buffered ``scan_out[0]`` to ``[3]`` and put in
1,196 hold buffers, and stopped with ``RSZ-0064`` on 122 endpoints that had
no setup to spare. The whole reroute ended with no violation after 8 passes
(16,613, 2,664, 2,062, 147, 11, 1, 1, 0) in 1 h 52 min, at 18.0 GB.

=================================  ===========  ===========
figure                             run 101      run 103
=================================  ===========  ===========
setup at SS                        -28.1 ps     -34.1 ps
setup endpoints under 0 at SS      11           45
hold at FF                         -26.6 ps     -27.1 ps
hold endpoints under 0 at FF       141          94
slew pins over the limit at SS     0            40
clock slew at TT, worst            88.1 ps      96.0 ps
ports without a buffer             4            0
=================================  ===========  ===========

As on run 88, the reroute of every net moved paths that the repair had
judged. The worst setup path runs from ``g_bank[3].u_bank/context_lo[33]``
to the enable of a hand-off queue gate clone whose clock arrives about 99
ps before the launching register's. The 40 slew pins lie on about 30 nets
that the ECO did not touch, for example ``net6710`` of ``place6711``, whose
load grew from 14.6 fF to 44.7 fF in the new route.

The engine's views were written from run 103 and its whole sign-off ran in
a folder of its own. Run 103 then became the engine's final database and
views, and a whole ``signoff run --record`` in a clean checkout of commit
767ec9c (28 min) gave the same figures::

  SIGNOFF OPEN wbm_engine (not signed off): 26 passed; open: slack, electrical
  fail setup/func/SS: -0.034055 ns (at least 0), g_bank[3].u_bank/context_lo[33]$_DFF_P_/QN
       to g_bank_3_u_bank_u_handoff_queue_347__leaf312/ENA; 45 of 18825 endpoints miss
  fail hold/func/FF: -0.027144 ns (at least 0), tp_wdata[47] to u_ctrl/task_in[62]$_DFF_P_/D;
       94 of 18825 endpoints miss, by 1.012 ns in all
  fail slew/func/SS: 40 pins over; worst u_port1/lk_rsp_page[4]$_SDFF_PN0_/SE 0.6456 ns

Hold also misses at SS (-15.7 ps, 4 endpoints) and TT (-23.3 ps, 59). The
five worst paths that sign-off reports at FF all start at ``tp_wdata``
inputs; the other endpoints were not listed. DRC, LVS, routing, clocks (41.9 ps of clock slew at
register pins), IR drop (0.33%) and the logic checks pass. Against run 88
(-79.1 ps, 91 endpoints, -31.1 ps of hold) run 103 is the better engine.
The top of run 102 was laid out and signed off with run 88's views and
GDS, and the top's next run (run 104) takes run 103's.

Not done
--------

The hold misses at FF that the engine's ECO could not repair without
setup, and the reroute's slew misses, stand on run 103. The crossbar's fill
multiplexer is written as a priority loop over the ports in
``eng_xbar.sv``; an AND-OR over the one-hot grant was not tried.
