Scan flops and inferred clock gates
===================================

Both were first tried on the placeholder slice netlist and then run on every
level.

Clock gates
-----------

Yosys ``clockgate -min_net_size 8`` converted no register on the first run,
although the netlist held a 16-bit register with an enable. The pass counts
cells, and at that point the register was one coarse ``$dffe`` cell::

  Executing CLOCK_GATE pass (extract clock gating out of flip flops).
  Converted 0 FFs.

The enabled registers are now split into single-bit cells before the pass, so
the threshold counts flops. The same run then gave::

  synth_gates: 1 inferred clock gates in 1 modules, SE on scan_en
  Converted 16 FFs.

The pass ties SE low. Every inferred gate's SE is tied to ``scan_en`` instead,
and a ``scan_en`` port is added to each module on the way up from a gate to the
level's own port, so that shift mode clocks every flop.

Scan swap
---------

``dbInst swapMaster`` refuses SDFH for DFFHQN, because the scan flop has two more
pins::

  [ERROR FLW-0902] scan swap: bw_addr\[24\]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) has no usable scan twin

The swap now rebuilds each flop as its SDFH twin of the same drive and
threshold, reconnects its nets and ties SE to ``scan_en``. It runs before the
floorplan's timing repair, so every later timing step sees the scan flops.

=================  =====================  ======================
level              inferred clock gates   flops swapped to SDFH
=================  =====================  ======================
placeholder slice  1                      542
wbm_engine         23                     8,083
wbm_slice          30                     9,383
=================  =====================  ======================

Chains are stitched by location after the first global placement, four per
partition, and the floorplan check follows each from ``scan_in`` to
``scan_out``. A shift simulation through the chains was not run.
