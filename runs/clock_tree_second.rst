Second partition clock trees
============================

The first trees (see the first clock tree record) had 658 ps of insertion on
the slice and 555 ps on the engine, against about 150 ps planned, and failed
clock-gate enable paths. Both partitions were placed again on the current RTL
(fe48ac4, runs 16 and 18) and given new trees. Setup is at the slow corner and
hold at the fast one, with estimated wires.

Causes
------

A full-clock report of the first slice tree's deepest register showed three
parts::

  98.80   98.80 ^ clk (in)
  23.89  246.67 ^ delaybuf_26_clk/Y (BUFx12_ASAP7_75t_L)     eight of these
  28.16  547.35 ^ u_stage/g_entry[8].u_gate_entry/u_icg/GCLK (ICGx1_ASAP7_75t_R)
  42.77  668.51 ^ clkbuf_4_5__f_u_stage/g_entry[8].gated_entry/Y (BUFx12_ASAP7_75t_L)
   3.80  672.31 ^ u_stage/buffer[1183]$_DFF_P_/CLK

- The SDC's BUFx2 at the clock port drove the whole wire to the tree's root,
  99 ps at the slow corner.
- The tree builder put the clock gates (and the memories) on a macro tree of
  their own and padded it to the register tree with a chain of delay buffers,
  about 200 ps, so each gate was clocked at the registers' latency and its
  registers a whole subtree later (latency 460 to 672 ps, 212 ps of skew).
- Each gate drove a subtree of three levels, so its enable, launched by
  registers at full latency, lost that subtree (-134 ps on
  ``u_crc/u_gate_v/u_icg/ENA``).

Steps and results
-----------------

Memories were first taken off the tree and hung on the leaf net of their
nearest register afterwards, as the closing notes describe. A BUFx12 inserted
at the clock pin before the tree made the builder skip the whole clock net
(``CTS-0105 Net "clk_root" already has clock buffer``, run 19), so it goes in
after the tree.

With the memories off alone (run 20), the slice's repair stopped at -31.6 ps on
a gate enable and then ran out of buffers in hold repair::

  [INFO RSZ-0046] Found 7035 endpoints with hold violations.
      0 |  0 |     0 | 0 | +0.0% | -68.776 | -71923.719 | u_stage/buffer[1761]$_DFF_P_/SI
  final |  0 | 11665 | 0 | +6.4% | -18.560 |   -922.706 | u_bw/release_tag[2]$_DFF_P_/SI
  [ERROR RSZ-0060] Max buffer count reached.

Almost all were shift paths. The chains had been stitched by location before
the tree, so neighbouring registers in a chain often sat on different
branches, up to 200 ps apart. The engine with the same change (run 21) stayed
at -97.4 ps on a hand-off queue gate for 300 iterations and was stopped.

Four tree variants were then tried on the engine's placement in a session of
their own, each with its figures read before any repair:

======================================================  ========  ========  ============
variant                                                 setup     hold      hold TNS
======================================================  ========  ========  ============
gates moved to the leaves after the tree                -259 ps   -80 ps    -36,196 ps
gates cloned to the leaves before the tree              -342 ps   -146 ps   -146,425 ps
cloned before the tree, no insertion delays             -224 ps   -77 ps    -26,416 ps
cloned, no insertion delays, tree on the root net only  -246 ps   -89 ps    -37,197 ps
======================================================  ========  ========  ============

In the second variant the builder still padded the register tree with seven
delay buffers (about 100 ps at the fast corner), which put the ungated
registers 95 ps after the gated ones. In the last, each ICGx1 drove its twelve
registers directly, at 224 ps of slew and 120 ps of delay, so a buffer level
under each clone is needed. The third variant went into the flow:

- ``flow/common/gate_split.tcl`` clones every gate of more than 12 registers
  into clusters of at most 12, by halving the longer side, each clone among
  its registers (58 slice gates into 793 clones, 130 of the engine's 135 into
  620).
- ``clock_tree_synthesis -no_insertion_delay``, so gates and registers share
  one tree.
- after the tree, the port buffer, the memories, and
  ``flow/common/scan_leaf_order.tcl``, which keeps each chain's registers,
  head and tail and takes the middle leaf net by leaf net (7,822 of 9,942
  slice links and 6,686 of 8,380 engine links within one leaf net).
- ``repair_design`` for the enable nets, which now drive up to 60 gates, then
  the timing repair.

==========  ====  ==========  ===========  ==========  ============  ============
level       run   setup       setup TNS    hold        hold buffers  tree repair
==========  ====  ==========  ===========  ==========  ============  ============
wbm_slice   20    -31.6 ps    --           stopped     11,665        --
wbm_slice   22    -17.1 ps    -90.6 ps     met         2,743         5 min 0 s
wbm_engine  23    -71.5 ps    -2,517 ps    -32.7 ps    2,898         4 min 37 s
==========  ====  ==========  ===========  ==========  ============  ============

The slice's worst path is now ``u_stage/record_words[19]`` and no longer a gate
enable. On the engine the engine's clock latency runs from 174 to 492 ps
(318 ps of skew): the gated registers sit an ICGx1 and a buffer level after
the ungated ones, since without insertion delays the builder does not balance
them. The worst engine paths are the slice ports ``lk0_req_valid`` and
``lk2_done`` into ungated port registers about 120 ps ahead of the mean arrival
that the port budget counts from, and hold stayed at -32.9 ps on
``u_ctrl/task_in[73]/D`` after 2,898 buffers. Balancing gated against ungated
registers is still open. The engine figures were read from the tree's database
in a separate session with the same corners and SDC.
