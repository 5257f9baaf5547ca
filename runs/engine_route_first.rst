First detailed route of the engine
==================================

Run 49 took the engine of commit 8b90115 (RTL unchanged up to the freeze at
be36e1c) from the placement of run 32 through the clock tree of run 46 to GDS,
with the flow of commits c850a21, 18cb6e4 and 6a84faf.

Global route
------------

The slice's heavier derating of M2 (0.45) overflowed 71 gcells, 59 of them on
M4, in the band south of the memory columns, through which every east-west wire
of the engine passes::

  M4              549643        209678           38.15%             2 /  0 / 59
  [ERROR GRT-0116] Global routing finished with congestion.

With the lighter set (0.25, 0.2, 0.15 and 0.1 on M2 to M5) it routed with no
overflow. The repair after global routing then took setup from -147.3 to
-61.4 ps, but its hold pass, which reroutes incrementally after each change,
made 20 iterations in 40 minutes over 1,077 endpoints (-86.1 to -38.6 ps) and
was stopped::

       0 |       0 |       0 |            0 |    +0.0% | -86.056 | -3157.304 | g_bank[0].u_bank/task_held_row[0]$_DFF_P_/SI
      20 |       0 |      92 |            0 |    +0.0% | -38.559 | -2350.854 | g_bank[0].u_bank/task_held_row[0]$_DFF_P_/SI

The engine now skips the repair after global routing
(``SKIP_INCREMENTAL_REPAIR = 1`` in flow/wbm_engine/config.mk), and the routed
database carries the timing of the clock-tree step with routed wires, to be
repaired by the ECO step.

Detailed route
--------------

Ten threads, at most 30 iterations, 56 minutes and 19.8 GB:

=====  ==========
pass   violations
=====  ==========
0      16,039
1      2,705
2      2,260
3      459
4      300
5      206
last   2
=====  ==========

The two left are M4 spacing at the pin ``context_rdata[0]`` of the upper
context memory in each stack, which sits at the boundary with the memory
below it (bank 0 over bank 1 at y = 86.8 um, and bank 2 over bank 3)::

  violation type: Metal Spacing
	srcs: net:g_bank\[0\].u_bank/context_rdata\[0\] inst:g_bank\[1\].u_bank/u_context/u_macro
	bbox = (116.7040, 86.7840) - (116.7280, 86.8320) on Layer M4

The slice's last violation (run 48) is the same case: a read-data pin at the
edge that abuts the next memory of its stack. Stacked memories need a gap
between them in both floorplan scripts.

Sign-off
--------

A whole ``signoff run`` (build/signoff/wbm_engine) left open:

==========  ===========================================================================
check       result
==========  ===========================================================================
slack       setup -151.3 ps at SS, 1,211 of 18,761 endpoints, 42.9 ns in all, worst
            context_lo[21] to a hand-off queue clock-gate enable; hold -80.2 ps at FF,
            198 endpoints, worst from the event queue count to task_held_row[0]/SI
electrical  174 pins over 0.32 ns of slew at SS (worst 0.523 ns); scan_out[0] to [3]
            without a port buffer
routing     the two M4 spacing violations above
clocks      70 of 8,384 register clock pins over 60 ps of slew at TT, worst 233.4 ps
            at g_bank[0].u_bank/map_read[32], behind clock-gate clones whose registers
            lie in more than one channel (before the 20 um limit on clones)
ir          1.25% on VDD and 1.19% on VSS against the partition's 0.5%, worst at a
            clock leaf buffer in the band south of the memories
==========  ===========================================================================

The other checks' results are in the run table and signoff/pending.
