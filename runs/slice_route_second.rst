Second detailed route of the slice
==================================

Run 48 took the slice of commit 8b90115 (RTL unchanged up to the freeze at
be36e1c) from the placement of run 28 through the clock tree of run 47 to GDS,
with the flow of commits c850a21 and 18cb6e4: gates as plain sinks of one tree
driving their registers directly, and global-route adjustments of 0.45 on M2,
0.3 on M3, 0.1 on M4 and 0.05 on M5. Detailed routing ran at eight threads with
at most 30 iterations.

Global route
------------

No overflow, and the repair after it ended at +0.2 ps of setup and met hold
with 147 hold buffers::

    final |       0 |     261 |       10 |      3 |     3 |    +0.0% |    0.246 |        0.0 |        0.0 |      0 | u_cfg/request_wdata\[7\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 147 hold buffers.

=====  ==================  ==================
layer  demand, run 28      demand, run 48
=====  ==================  ==================
M2     235,811             178,748
M3     277,733             255,062
M4     181,106             223,104
M5     36,914              46,967
=====  ==================  ==================

Detailed route
--------------

=========  ===================  ===================
pass       violations, run 28   violations, run 48
=========  ===================  ===================
0          29,736 (46 min)      19,038 (9 min)
1          8,042 (76 min)       2,964
2          stopped              2,382
3                               127
4                               30
5 to 29                         1
=========  ===================  ===================

The route took 36 minutes and 20.7 GB. The one violation left is an M4
spacing at the connection-state memory's pin ``low_rdata[0]``, which the
router did not clear in 25 passes::

  violation type: Metal Spacing
	srcs: net:low_rdata\[0\] inst:u_conn/u_state/u_macro
	bbox = (133.6500, 64.9440) - (133.6860, 64.9920) on Layer M4

Sign-off
--------

A whole ``signoff run`` on the final database (build/signoff/wbm_slice)
passed lock, size, design, exceptions, constrained, sdc, coverage, bench,
gatesim, and, with nothing left to fail under their pending rows, equiv,
structure, crossings, placement, macros, grid, antenna, power, ir, drc, lvs,
corners and parasitics. It left open:

==========  ==========================================================================
check       result
==========  ==========================================================================
slack       setup -11.6 ps at SS in func, 35 of 21,327 endpoints (u_crc, k_full to
            v_beat), output fl_window[2] -3.3 ps; hold +0.9 ps
clocks      16 of 9,946 register clock pins over 60 ps at TT, worst 69.2 ps
electrical  52 pins over 0.32 ns of slew at SS, worst 0.355 ns; scan_out[0] to [3]
            without a port buffer
routing     the one M4 spacing violation above
record      no row in runs/signoff.csv yet
==========  ==========================================================================

The power check read 33.8 mW on the sustained workload. Static IR drop was
judged with the supplies fed at the 31 M5 pin shapes of each rail, as at the
partition's own level.

The rtl check first failed with 167 of 9,952 registers' next states unmatched,
all through the ingress read index, which synthesis recodes as a state
machine, and single bits of the staged ring sizes and the checked beat that
synthesis merges into equal registers. With those listed under ``[[retimed]]``
in signoff/wbm_slice.toml it passes, with 228 of 31,091 compare points resting
on 20,000 random cycles.

Follow-up: the clock-gate clones are now also limited to 20 um across
(``GATE_SPLIT_SPAN``), for the clock slew at TT; the slew, setup, port buffers
and the last spacing violation go to the routed ECO step.
