Second setup pass with a margin
===============================

After the placement repair both partitions missed by a few picoseconds: the
slice at -3.0 ps and the engine at -1.9 ps (runs 11 and 9). The repair stops
once its own estimate reaches zero, and detailed placement then moves cells
by a few sites, which took the last picoseconds back. The repair also covered
only the worst 20% of the failing endpoints.

``flow/common/eco.tcl`` now follows the placement repair with a second pass
over every endpoint, with a setup margin of 10 ps, and legalizes again. Its own
log on the slice::

     0* | ... |   -2.992 |     -692.6 |      -28.9 |    383 | u_header/bhs\[186\]$_DFF_P_/D
  final | ... |   10.076 |        0.0 |        0.0 |      0 | u_stage/held\[4\]$_

and on the engine::

     0* | ... |   -1.946 |   -36940.2 |      -13.2 |    132 | g_bank\[1\].u_bank
  final | ... |   11.363 |   -36252.0 |        0.0 |      0 | g_bank\[3\].u_bank

==========  ==========  =========  =========  ==========  ==========
level       WNS before  WNS after  TNS after  SLVT after  time
==========  ==========  =========  =========  ==========  ==========
wbm_slice   -3.0 ps     +10.1 ps   0          16.3%       4 min 26 s
wbm_engine  -1.9 ps     +11.4 ps   0          22.5%       1 min 40 s
==========  ==========  =========  =========  ==========  ==========

The pass resized 84 and 53 cells and added 10 and 3 buffers, with no change
to the cell area to a tenth of a percent. Fast-corner hold stays at 0 ps with
ideal clocks. WNS is at the slow corner. The times are of the whole repair step, both
passes included.
