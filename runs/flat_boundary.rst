Flat timing: boundary nets lost the top's wire
===============================================

The top's own sign-off of run 99, which times the partitions by their
views, read -245.9 ps of setup at SS from ``u_engine/scan_out[0]`` to
``u_slice2/scan_in[0]``, while flat timing (``make flat-timing``) read
+422.9 ps for the same group. The net between them, ``net4928`` from the
repeater ``place4929`` to the slice's pin, is 376 um of M4 in the north
margin, which the global route had already put there::

  434910 137370 812250 138000 M4        (route.guide, net4928)

A flat session at SS in ``func`` with the two timers' views of that net side
by side:

=====================================  ==========  ===================  =========
``place4929/Y`` to ``u_slice2`` pin    wire delay  slew at the pin      wire cap
=====================================  ==========  ===================  =========
top sign-off (views, top SPEF)         681.9 ps    2,057.9 ps           122.5 fF
flat timing before the fix             0.0 ps      24.5 ps              122.1 fF
flat timing after the fix              682.0 ps    2,057.7 ps           123.1 fF
=====================================  ==========  ===================  =========

Cause and fix
-------------

``scripts/flat_timing.tcl`` read the SPEFs in the order of the levels in
``mk/checks.mk``, the top last. ``read_spef -path`` joins a partition's port
net to the network of the net above the port, and the later read of the top
replaced that network with the top's half alone. Every one of the 2,404
drivers on a boundary net, clock pins of the partitions included, then saw
its load's capacitance but no wire delay to it. The script accepted such
drivers as "partially annotated".

Commit 5cc564d reads the top's SPEF first, and the check now fails on any
partially annotated driver. On a copy of the top's SPEF with ``net4928``
removed it stopped as it should::

  flat timing: FAIL 1 drivers have only part of their net's parasitics, for example place4929/Y

On the real files it counts 0 partially annotated drivers, and every path
inside one level reads as before.

Figures
-------

``make flat-timing skew-check`` on the same inputs as before (slice run 95,
engine run 88, top run 99, each level's netlist and SPEF from its sign-off
run). Slack in ps, ``func`` mode:

==============================  ===========  ===========
group                           before fix   after fix
==============================  ===========  ===========
all paths, setup at SS          -150.2       -502.4
all paths, setup at FF          +181.9       -245.8
all paths, hold at SS           -70.4        -33.2
all paths, hold at FF           -78.1        -44.3
``u_slice3`` to engine, lk      +451.1       -502.4
``u_slice0`` to engine, fl      +413.0       -409.9
``u_slice0`` lk                 +377.7       -138.0
``u_slice2`` scan               +422.9       -488.1
engine ``tp_``                  +258.7       -136.4
engine ``pf_``                  +238.7       -165.8
inner slices, worst group       +52.9        +48.2
==============================  ===========  ===========

``shift`` mode meets setup as before (+5,122.2 ps at SS). New hold misses at
FF are small: engine ``ho_`` -14.3 ps, ``rel_`` -3.7 ps and ``u_slice3``
``bw_`` -19.0 ps. The registers across each boundary are 22 to 206 ps apart
(limit 30 ps), against 58 to 234 ps before, and only ``u_slice3`` at FF
meets the limit.

What it means
-------------

The first flat timing, from which the port budgets were rebudgeted once
(commit 84d1cc2, specification section "Rebudget"), read the SPEFs in the
same order, so it too lacked the top's wire on every boundary net. The
``lk_`` and ``fl_`` groups kept 438 to 539 ps there, and part of that went
to the partitions. On the true wires the outer slices' lookup and fill paths
miss by up to 502.4 ps at SS, and the inner slices meet every group.

The 202 top nets that meet the outer slices' ``lk_`` and ``fl_`` pins run up
to 377 um from driver to load with no repeater between, mostly on M6 (35.1
mm in all) but with 11.8 mm on M2 and 9.7 mm on M4. In the frozen outline an
outer slice's middle third is about 276 um from the engine's side, where the
first budget counted 185 um (specification, section "Placement and pins"). No repeater
was put on these nets, and the detailed route laid some of them, and
``net4928``, on the lower layers of the margins.

The budgets stay as they are. The misses are the top's long wires, which
need repeaters in the channels and margins and the upper layers, in the
top's next run.

Not checked
-----------

The partitions' views were not compared arc by arc with the flat paths.
The slow and fast SPEFs of every level are the same file, since the kit has
one set of RC rules, so the corners differ only in their libraries.
