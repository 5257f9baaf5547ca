Top, first run of the generator's new event handling (run 114)
==============================================================

Run 114 took the top RTL of commit 11cfa23, with the slice's views written from its routed run 111
and the engine's estimated from the global route of run 113 (``ESTIMATE_PARASITICS=1``), so its
boundary figures are estimates. The R2T generator synthesizes to 6,380 cells and 1,222 flops with
the 512 planning-request flops and their scan, and the top to 15,312 cells (12,374 before).

Placement
---------

The timing-driven global placement diverged at an overflow of 0.50, which runs 107 and 108 had
taken down to the configured 0.2:

::

  3960 |   0.5009 |  1.359786e+07 |   +0.00% |  6.96e+32 |
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
  step length (Inf or NaN).

The top region's rows west of x 60 um hold 5,364 um2, against 1,579 um2 of cells there, so the
region is not full. The run was restarted with ``GLOBAL_PLACEMENT_ARGS="-overflow 0.52"``, stopping
just before the divergence, and legalization spread the rest. That placement met setup at SS with
10.1 ps and hold at FF with 13.2 ps (placement estimates), and the global route ended with no
overflow and 612,216 um of wire.

Global route
------------

The repair after global routing started at -221.3 ps at SS on ``u_r2t_gen/scan_group[3]`` (the
scan over the planning requests) and was at -127.3 ps after 370 moves, all on
``u_r2t_gen/covered_end[15]`` and ``[17]``, with 672 endpoints under its 30 ps margin. The run was
stopped there. At the stopped global placement the generator's 6,487 placed cells spanned x 43 to 69 um
and y 2 to 114 um (10th to 90th percentile), nearly the whole height of the 28 um band, so its
paths between the context registers, the planning registers and the scan cross the region.

Not done
--------

No clock tree, detailed route or sign-off of the new top RTL was reached in this run. The next top
run needs the generator's logic kept together (a region for ``u_r2t_gen`` in the band, or fewer
cells in it) and a global placement that converges, before its timing can be judged.
