Slice, a gated clock net and five wide nets (run 111)
=====================================================

Run 111 is the slice's first layout of the present RTL (commit 8b2b44c): the posted connection
reset, the ring check at the top of the address space, the 16 MiB offset rule, the protocol event
after the header digest and the ready flop on the first reset stage. Placement met setup with 16.3
ps at SS on 54,563 cells (59.9% of the core, 19.2% SLVT), the global route converged, and the
detailed route ended with no violation.

First ECO
---------

The first ECO rerouted every net and reached -2.4 ps of setup at SS on 2 endpoints and +1.7 ps of
hold at FF (the project's ECO timing on its own extraction). Two classes were left:

::

  eco timing: wbm_slice func TT slew 88 pins over their limit, worst 362.2 ps at u_conn/_2945_/A
  eco timing: wbm_slice func TT clock slew worst 191.6 ps at u_crc_20740__leaf241/CLK, 17 clock pins over 60.0 ps

The clock pins are the CLK pins of sixteen clones of one clock gate of ``u_crc``. That gate sits
behind another gate (``u_crc/u_gate_v``), and the gate split before the tree placed its clones
among their registers, all on the gated net ``u_crc/gated_v``, which the tree builder left without
a buffer: one ICGx3 drove sixteen ICGx3 inputs spread over 16 um. The slew pins are the loads of
five nets of 62 to 121 loads, each driven by one placement buffer, whose routed wires
``repair_design`` does not revisit. The ECO's halfway buffer for slew nets found none of them.

Second ECO
----------

The second ECO (``make eco2-final-wbm_slice``) kept the routed wires and added two steps to the ECO
script: ``ECO_CLOCK_NETS`` splits a clock net among buffers, one for every group of at most six
loads placed at the group's centre, and ``ECO_SPLIT_NETS`` does the same for signal nets in groups
of 24. ``u_crc/gated_v`` got four BUFx12 buffers and the five nets their own buffers. Its first
detailed route stopped on DRT-1231 at a scan enable pin of ``u_runs``, whose net is now routed
again (``ECO_UNROUTE_NETS``).

=========================  ==================  ==================
figure (ECO timing)        first ECO           second ECO
=========================  ==================  ==================
setup at SS                -2.4 ps (2)         +5.2 ps
hold at FF                 +1.7 ps             +1.9 ps
hold at TT                 +5.8 ps             +6.4 ps
slew pins over, TT         88                  0
clock pins over 60 ps, TT  17 (191.6 ps)       0 (56.0 ps)
=========================  ==================  ==================

Sign-off
--------

The whole ``signoff run`` of the second ECO started on the checkout of commit 90b27ad. By landing
it had passed lock, design, bench, coverage, placement, size, structure, crossings, equiv, LVS,
grid, routing, macros, parasitics, corners, slack (36 items, func and shift with ``scan_en``
timed, SS and FF), clocks (10 items), electrical (13 items), IR, power, SDC, constrained and
exceptions. DRC, antenna, rtl, gatesim, mutants and the project checks had not finished, and
``runs/signoff.csv`` still holds the former RTL's figures, so its record item is not expected
to pass before a run with ``--record``.

Sign-off
--------

``signoff run signoff/wbm_slice.toml --record -j 4`` on the second ECO of run 111 (checkout of
commit aec8fc9, 80 min) ended with::

  SIGNOFF PASS wbm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_slice_beats_per_cycle=0.9985 synth_cells=58394 ... setup_slack_ns=0.005173
  hold_slack_ns=0.001924 timed_endpoints=54749 exceptions=1 excepted_endpoints=0

and renewed the slice's rows of ``runs/signoff.csv``. On the same layout ``make scan-check-wbm_slice``
shifted 2,522 bits through each of the four chains of 2,505 flops with none wrong,
``make slvt-check-wbm_slice`` read 18.4% SLVT (limit 35%) and ``make utilization-check-wbm_slice``
50.6% on the floorplan (limit 52%) and 52.8% on the final database.
