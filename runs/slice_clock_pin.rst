Slice, second ECO: the connection-state memory's clock pin
===========================================================

Run 95, the slice's routed ECO, passed every check of its whole sign-off
run but slack, with -5.2 ps of setup at SS on three endpoints, and one
register clock pin over 60 ps of slew at TT (record "Partitions on zero
input minimums"). Run 105 is a second ECO on run 95's routed database::

  make eco-wbm_slice ECO_FROM=eco ECO_VARIANT=eco2 ECO_REROUTE_ALL=0 \
    ECO_CLOCK_SINKS=u_conn/u_state/u_macro/clk

which ``make eco2-final-wbm_slice`` now runs after the first ECO. It is the
slice's final database.

Paths and cause
---------------

The worst setup path ran through one standard-Vt gate::

  4 6.5028 0.1194 0.1210 0.7124 ^ u_crc/_17151_/Y (NOR2x1_ASAP7_75t_R)
  ...
                                 -0.0052 slack (VIOLATED)

and the scan input path through the port buffers of ``scan_in[2]`` missed
by 2.5 ps, with 16.4 ps of hold to spare at FF. The memory clock pin
``u_conn/u_state/u_macro/clk`` (25 fF) sits at the end of a 32 um leaf
from its BUFx12, about 1.0 kohm in the SPEF of runs 75 and 95 alike, so a
new route of the wire would not have mended it.

Fix
---

``flow/common/eco_route.tcl`` puts a buffer (``ECO_CLOCK_BUFFER``,
BUFx12) beside each clock pin that ``ECO_CLOCK_SINKS`` names, before the
hold repair, which takes back the hold that its latency costs the memory's
inputs. A BUFx4 added about 20 ps of clock delay there in a trial session,
a BUFx12 much less. The setup repair swapped six cells to SLVT::

  [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
  [INFO FLW-0950] eco: u_conn/u_state/u_macro/clk gets u_conn/u_state/eco_clock_09510
  [INFO RSZ-0032] Inserted 47 hold buffers.
  [INFO FLW-0984] eco: 48 new, resized or moved cells, 6 threshold-voltage swaps in place, 48 nets unrouted, 48 new nets

The detailed route around the old wires took four passes (134, 18, 19, 0
violations) in 51 min at 22.3 GB, on four threads beside the top's route.

Figures
-------

``make eco-timing-wbm_slice``, confirmed by the whole sign-off run:

======================================  ==================  ==================
figure                                  run 95              run 105
======================================  ==================  ==================
setup at SS                             -5.2 ps, 3 ep.      +2.7 ps
setup at TT, FF                         +48.1, +75.7 ps     +52.2, +77.6 ps
hold at SS, TT, FF                      +4.2, +6.0, +1.2    +10.9, +5.6, +0.8
register clock pins over 60 ps at TT    1 (61.8 ps)         0 (19.7 ps there)
slew pins over the limit                0                   0
route violations                        0                   0
IR drop                                 0.28%               0.32%
======================================  ==================  ==================

The new worst setup path, ``cfg_wdata[10]`` to
``u_cfg/request_wdata[10]``, runs through a new hold buffer that was judged
on its placement estimate with 10 ps of setup margin, of which routing took
about 7 ps. The worst hold at FF, ``scan_in[1]`` to the SI pin of
``u_cfg/request_write``, lost 0.4 ps because its register's clock arrives
0.5 ps later.

Sign-off
--------

A whole ``signoff run`` on run 105 (``-j 4``, 77 min beside the top's
route) gave::

  SIGNOFF PASS wbm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the recorded run in a clean checkout of commit e4a56d4, which makes
run 105 the slice's final database, gave the same figures::

  SIGNOFF PASS wbm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with 2.7 ps of setup at SS, 0.8 ps of hold at FF, 44.0 ps of clock slew at
the register pins at TT and 0.32% of drop. ``make slvt-check``,
``utilization-check`` and ``scan-check`` pass on it (19.9% SLVT, 52.6%
routed, 4 chains intact).

Not done
--------

Hold at FF keeps 0.8 ps, short of the 4 to 6 ps by which flat timing has
read hold inside a block worse than the block alone. A BUFx2 of the R
threshold on ``scan_in[1]``'s port buffer would raise it to +3.8 ps for 12.7
ps of that path's setup, measured in a trial session and not applied. The
slice's views were written from run 105 afterwards (``make
views-wbm_slice``, the same abstract and a mean clock arrival of 265.8 ps
at SS against 265.4), but no top run or flat timing has read them yet.
