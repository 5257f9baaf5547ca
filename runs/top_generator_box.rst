Top, the R2T generator kept between its memories (runs 115 to 118)
===================================================================

Runs 115 and 116 took the top RTL of commit 11cfa23 (unchanged since run 114) with run 114's
partition views, so their boundary figures are estimates. Both start from run 114's floorplan and
stop global placement at an overflow of 0.52, where run 114 had diverged at 0.50 (GPL-0305).

Run 115: the generator in its own rows
--------------------------------------

After global placement the generator's 6,487 cells are drawn into the rows between the session
table and the bitmap, each axis spread by rank::

  [INFO FLW-0940] u_r2t_gen: 6487 cells drawn into x 5.0-41.2 um, y 47.3-86.7 um

Placement met setup at SS with 10.3 ps and hold at FF with 6.8 ps, and global routing ended with
no overflow. The repair after it started at -88.4 ps and stopped at -43.7 ps, on three endpoints of
the same compare (``end_limit`` to ``covered_end[15]``, ``covered_end[17]`` and ``page_in_range``).
The path left the generator's rows for two top-level placement buffers, ``place3223`` and
``place3222``, which stood beside the engine at x 245 um. Each was the other's load, so the rule
that draws a buffer to the cells it joins never moved either, and the compare's result crossed
230 um of the strip twice through eight wire buffers.

Run 116: buffer chains follow the drawn cells
---------------------------------------------

A top-level buffer or inverter now counts another such buffer on its nets as neither drawn nor
foreign, so a chain between drawn cells follows them (444 buffers drawn, 324 in run 115). Run 116
reran global placement and everything after it:

==============================  ===========  ===========  ===========
figure                          run 114      run 115      run 116
==============================  ===========  ===========  ===========
setup at placement (SS)         +10.1 ps     +10.3 ps     +10.0 ps
global route overflow           0            0            0
wire at global route            612,216 um   616,847 um   606,826 um
setup after the repair (SS)     -127.3 ps    -43.7 ps     -25.9 ps
endpoints under 0 (SS)          --           79           65
hold after the repair (FF)      --           +10.2 ps     +10.1 ps
==============================  ===========  ===========  ===========

The worst paths of run 116 are no longer in the generator. They run from the bitmap's read data
through the reduction to the free-page summary (``u_free_pages/summary[19]``, 240 ps in the memory
and about 600 ps of logic), where five placement buffers of 11 to 12 fF loads show that the
free-page logic, spread with the rest of the band over its whole height, lies up to 100 um from the
bitmap's pins.

Run 117: the free-page logic beside the bitmap
----------------------------------------------

The band spread gives the free-page logic the part of the band beside the bitmap and the other
cells the part south of it (``flow/viperfish_wbm/post_global_place.tcl``)::

  [INFO FLW-0959] band: 4444 cells, 500.6 um2 spread over 27.8 by 44.3 um from y 87.7 um
  [INFO FLW-0959] band: 3627 cells, 537.6 um2 spread over 27.8 by 81.7 um from y 6.0 um

Run 117 is the first run from synthesis since run 114 (commit d59d4fb's flow, RTL unchanged),
at six threads. It took the slice's views of its second ECO of run 111, which signed off, and
the engine's views of routed run 113 before its ECO, so the engine's boundary figures are still
estimates.

==============================  ===========  ===========  ===========  ===========
figure                          run 114      run 115      run 116      run 117
==============================  ===========  ===========  ===========  ===========
setup at placement (SS)         +10.1 ps     +10.3 ps     +10.0 ps     +10.2 ps
global route overflow           0            0            0            0
wire at global route            612,216 um   616,847 um   606,826 um   608,332 um
setup before the repair (SS)    --           -88.4 ps     --           -22.6 ps
setup after the repair (SS)     -127.3 ps    -43.7 ps     -25.9 ps     +18.8 ps
endpoints under 0 (SS)          --           79           65           0
hold after the repair (FF)      --           +10.2 ps     +10.1 ps     +10.4 ps
pins over the slew limit (SS)   --           --           31           31
==============================  ===========  ===========  ===========  ===========

The figures after the repair are those of ``scripts/grt_timing.tcl`` on the globally routed
database. The repair's worst endpoint before it was the APB response register
``u_apb_regs/part_rsp_rdata[29]`` (-22.6 ps), and the free-page summary reached -2.9 ps within ten
passes. The 31 pins over the slew limit are all inputs of long-wire buffers, which
the top's ECO repairs on the routed wires. With no overflow and setup met, run 117 went on to
detailed routing.

Run 117's detailed route
------------------------

The detailed route (six threads, beside the engine's ECOs) did not converge. Its passes left::

  28,501  20,687  21,329  17,235  15,541  14,929  14,374  13,981 violations

after about four hours, where run 96's second pass had left 6,238 (the former RTL). It was stopped
in its ninth pass and has no routed database. The router's markers after its sixth pass
(``5_route_drc.rpt-5.rpt``) lie in the top region: 12,404 of the 14,929 in x 0-40 um, y 40-100 um,
around the generator's rows, and 2,498 in x 40-80 um, y 100-140 um, beside the bitmap; 6,639
end-of-line keep-outs and 4,156 shorts, spread over M2 to M4, and the nets with most markers are
the generator's. The cells in each part at global route:

==========================================  =======  ==========  ===========
part of the band                            cells    cell area   utilization
==========================================  =======  ==========  ===========
generator's rows, x 5.0-41.2, y 47.3-86.7   5,897    882 um2     62%
beside the bitmap, x 41.2-69.0, y 87.7-132  4,808    615 um2     50%
south of the bitmap, x 41.2-69.0, y 6-87.7  4,325    683 um2     30%
==========================================  =======  ==========  ===========

So the generator's rows are too full to route at 62%, and the part beside the bitmap at 50% is
crowded too, while the part south of the bitmap has room.

Run 118: the generator's rows reach into the band
-------------------------------------------------

Run 118 starts from run 117's floorplan (eight threads) and gives the generator the band's first
12 um of its rows as well (x 5.0-53.2 um). The band's other cells south of the bitmap go, by
their share of area, to the rows south of the generator and to the band east of its part::

  [INFO FLW-0940] u_r2t_gen: 6487 cells drawn into x 5.0-53.2 um, y 47.3-86.7 um
  [INFO FLW-0959] band: 2456 cells, 347.1 um2 spread over 27.8 by 41.3 um from y 6.0 um
  [INFO FLW-0959] band: 1183 cells, 192.4 um2 spread over 15.8 by 40.4 um from y 47.3 um

==============================  ===========  ===========
figure                          run 117      run 118
==============================  ===========  ===========
setup at placement (SS)         +10.2 ps     +12.5 ps
global route overflow           0            0
wire at global route            608,332 um   599,028 um
setup before the repair (SS)    -22.6 ps     -20.4 ps
setup after the repair (SS)     +18.8 ps     +17.3 ps
hold after the repair (FF)      +10.4 ps     +10.1 ps
generator's rows, utilization   62%          49%
beside the bitmap               50%          49%
south of the generator          --           35%
east of the generator's part    --           44%
==============================  ===========  ===========

Run 118's figures after the repair are the repair's own last line (run 117's, those of
``scripts/grt_timing.tcl``), and the utilizations are of the cells in each part at global route.
Run 118's detailed route (ten threads) left, after its first four passes::

  23,282  14,799  14,162  10,036 violations

against run 117's 28,501, 20,687, 21,329 and 17,235. It was still running at this landing and has
no routed database, so whether it converges is open.
