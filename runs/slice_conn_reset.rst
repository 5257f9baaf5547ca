Slice, the connection reset between two beats (run 126)
=======================================================

Run 126 is the slice of commit fece0ac, whose ``slice_conn`` closes a segment cut by a connection
reset with an empty last beat (bench run ``limits``, last phase), taken through the flow on commit
87fb1dc with six threads. Synthesis gave 57,732 cells. Placement reached 59.8% of the core, and
the port step moved 124 output and 217 input registers to their pins::

  [INFO FLW-0961] port flops: 124 output and 217 input registers moved to their pins

At global route (``scripts/grt_timing.tcl``) setup read -0.4 ps at SS on one endpoint and hold -4.1
ps at FF on three, with no overflow. The detailed route ended with no violation after eight passes
(18,078, 2,718, 1,741, 51, 1, 1, 3 and 0), 77 minutes from synthesis to the filled database beside
the engine's runs.

Routed, the ECO step's reading at TT found the two classes that run 111 had needed a second ECO
for::

  eco timing: wbm_slice func TT slew 43 pins over their limit, worst 368.8 ps at u_stage/place6691/A
  eco timing: wbm_slice func TT clock slew worst 176.5 ps at u_crc_20388__leaf248/CLK, 17 clock pins over 60.0 ps

All 43 slew pins are loads of one net, ``u_stage/net6691`` (132 loads behind a BUFx10 placement
buffer), and the clock pins are again the clones of the gate behind ``u_crc/gated_v``. The slice's
final database is therefore its first ECO, which routes every net again and takes both splits and
the register sizing and setup buffering of run 111's second ECO at once (``mk/eco.mk``).

The ECO
-------

``make eco-wbm_slice`` (commit fd688dc) gave ``u_crc/gated_v`` four BUFx12 buffers and the wide net
its own, and its route of every net ended with no violation after six passes (18,444, 2,734,
1,995, 57, 5, 5 and 0)::

  [INFO FLW-0955] eco: 132 loads of u_stage/net6691 split among buffers

=====================================  ==============================  ==============================
figure (``scripts/eco_timing.tcl``)    run 126 routed                  run 126 ECO
=====================================  ==============================  ==============================
setup at SS                            -25.1 ps, 100 endpoints         +6.6 ps
hold at FF                             -10.7 ps, 3 endpoints           -8.7 ps, 3 endpoints
hold at TT                             -10.0 ps, 2 endpoints           -6.4 ps, 2 endpoints
slew pins over the limit, TT           43 (368.8 ps)                   0 (297.7 ps)
clock pin slew, TT                     176.5 ps, 17 pins over 60 ps    51.0 ps, none over
detailed route                         0 violations                    0 violations
=====================================  ==============================  ==============================

The hold misses left at FF are scan-input pins in mission mode, where ``scan_en`` is 0 but the
path into SI is timed: ``scan_in[1]`` to ``u_conn/c2_data[102]`` (-8.7 ps, through one RVT hold
buffer), and two chain links, ``u_conn/c2_data[101]`` (-4.7 ps) and ``u_cfg/counters[86]``
(-2.4 ps). The hold repair judged them on the routed input's parasitics, before the route of every
net. A second ECO around the routed wires, with hold repair alone, has not run.

Sign-off
--------

``signoff run signoff/wbm_slice.toml --record -j 4`` on run 126's ECO (checkout of commit 79e38a4,
about 85 minutes beside the engine's run and ECOs) ended::

  SIGNOFF FAIL wbm_slice (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: bench_slice_beats_per_cycle=0.9985 synth_cells=57729 ... cell_area_um2=8806.3
  power_mw=37.074 period_ns=0.889 setup_slack_ns=0.006574 hold_slack_ns=-0.008744 timed_endpoints=54778

Setup passes in every mode and corner, ``scan_en`` timed in shift mode. Hold fails in both modes on
the three scan-input endpoints above, -8.7 ps at FF, -6.4 ps at TT and -0.6 ps at SS, which now
stand in ``signoff/pending``. DRC, LVS, equivalence, crossings, IR, clocks, electrical, the benches
on RTL and gates, coverage and mutants pass. The lock item was not applicable in that checkout,
which had no locked limits beside it; CI compares the lock on every landing. On the same database
``make scan-check-wbm_slice`` shifted four chains of 2,513 to 2,514 flops intact,
``make slvt-check-wbm_slice`` read 18.6% SLVT and ``make utilization-check-wbm_slice`` 50.3% on the
floorplan (limit 52%).
