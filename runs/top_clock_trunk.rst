Top clock trunk
===============

The top's clock tree failed twice in hold repair (runs 38 and 40, see the top
placement record on the retimed RTL). Both runs hung the partitions' clock pins
on the top's own tree, so a partition's registers ran its whole insertion
behind the top's. The runs below tried a trunk of the top's own on the placed
database of run 39, as flow variants of the clock-tree step (``make do-cts``)
at four threads. The partition views are those of runs 28 and 32, with
461.3 ps of insertion on the slice and 493.6 ps on the engine at the slow
corner. Every figure rests on estimated wires, and the SRAMs have a typical
view only.

Cause
-----

A tree built by the tree builder alone on the root net (variant trunk0, with
no post-tree step) clocked the top's own registers between 532 and 892 ps at
the slow corner. The strip is 1,044 um long and the top has rows only in its
region at the west end and in the channels, so the far channel stages hung at
the end of long branches over the partitions. A trunk that only offsets the
partition pins cannot balance that, so the trunk also feeds the top's
registers, gap by gap.

Structure
---------

``flow/viperfish_wbm/clock.tcl`` finds the gaps between the partitions (the
top region and the channels), puts a BUFx12 at the north end of each and
strings them into a trunk. It starts in the gap beside the clock pin on the
longer side of the strip and runs out to both ends. Each trunk buffer drives
the next one, a tap for the top's registers and clock gates in its gap, and
one driver for each partition pin nearest to it. The tree builder is given the
taps' nets alone (``-clk_nets``), so it builds only the short trees in each gap.

``flow/viperfish_wbm/post_cts.tcl`` reads each view's ``max_clock_tree_path``
on pin ``clk`` from the Liberty of the setup corner, and counts each partition
pin's arrival plus that insertion against the mean arrival at the registers of
each tap. The latest of these leaves sets the arrival, and every other leaf
gets a chain of BUFx4 in LVT ahead of its driver, the type used in the
partitions' trees. Up to four passes measure the legalized chains again. The
common post-tree step then adds the port buffer, hangs the SRAMs on leaves
and repairs timing. In variant trunk12 (commit 8956bfb) the step printed,
among others::

  [INFO FLW-0985] clock trunk: wbm_engine insertion 493.6 ps at slow
  [INFO FLW-0985] clock trunk: wbm_slice insertion 461.3 ps at slow
  [INFO FLW-0986] clock trunk: clk_tap_0           13 delay buffers, registers at 926.3 ps (+6.1) at slow
  [INFO FLW-0986] clock trunk: clk_tap_2           23 delay buffers, registers at 926.4 ps (+6.2) at slow
  [INFO FLW-0986] clock trunk: clk_pin_u_engine     1 delay buffers, registers at 910.6 ps (-9.6) at slow
  [INFO FLW-0986] clock trunk: clk_pin_u_slice3     0 delay buffers, registers at 920.2 ps (+0.0) at slow

Variants
--------

==========  ===========================================  ==========  ==========  ============
variant     change                                       setup (ps)  hold (ps)   hold buffers
==========  ===========================================  ==========  ==========  ============
run 40      partitions as sinks with insertion delays    -261.7      -348.6      out of buffers
trunk3      taps and trunk, no delays                    -385.6      -202.1      out of buffers
trunk4      delays, no clock-net repair in the builder   -138.8      -2.4        1,418
trunk5      delays with the builder's clock-net repair   -127.9      +9.9        1,150
trunk7      delays against the first latest leaf         -124.8      +10.0       1,164
trunk10     top's signal estimate through the repair     stopped     --          --
trunk11     each chain's measured delay per buffer       -140.2      +7.5        1,198
trunk12     trunk11 with the top's estimate while        -121.0      -2.0        1,400
            balancing only
==========  ===========================================  ==========  ==========  ============

Trunk4 is commit 55200d7, and trunk12 is commit 8956bfb. The variants between
them ran the working tree of those files. Setup and hold are the repair's own
last figures (hold against its margin of 10 ps). In trunk3 and run 40 the hold repair stopped on RSZ-0060. Without the
builder's clock-net repair (trunk4) the clock gates of the gate split drove
their registers unbuffered (164 ps of slew behind one at the slow corner), and 33 registers were over the
60 ps clock slew at the typical corner (worst 204.9 ps), against 20 with it.
In trunk6 the arrival was taken again from the latest leaf in every pass,
and a leaf that overshot by part of a buffer raised every other one, by 26 ps
in all. Trunk10 estimated every signal net of the tree step with the top's
M6 and M7 values, and its repair stopped::

  [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

so trunk12 uses that estimate while the delays are set and the platform's
for the repair.

Balance
-------

These figures were read from the tree step's database in a separate session
with one corner loaded and the top's wire estimates (M6 and M7).

Trunk12, registers of each partition (pin arrival plus the view's insertion)
against the mean of the top's 2,167 ``clk`` registers:

===============================  ==============  ==============
figure                           slow            fast
===============================  ==============  ==============
top registers, mean              1,044.6 ps      641.3 ps
top registers, range             1,006 to 1,172  603 to 725
``u_engine``                     -15.0 ps        +20.2 ps
``u_slice0``                     -10.2 ps        -5.9 ps
``u_slice1``                     -16.8 ps        -24.5 ps
``u_slice2``                     +9.2 ps         +31.4 ps
``u_slice3``                     -5.4 ps         +26.5 ps
worst setup into partitions      -245.9 ps       --
worst setup from partitions      +161.6 ps       --
worst hold into partitions       --              +24.1 ps
worst hold from partitions       --              -14.8 ps
===============================  ==============  ==============

Before the trunk (trunk0) the top's registers spread from 532 to 892 ps at the
slow corner. The worst setup into the partitions is ``bw1_ready`` into
``u_slice1``, and the worst hold from them ``u_slice0/evt_valid`` into the
event queue's arrival register. At the typical corner the partition clock pins
see 23.9 to 56.9 ps of slew (``u_engine/clk`` the highest) and 20 of the top's
``clk`` registers are over 60 ps, the worst 110.7 ps on
``g_far[3].u_cfg_west/out_data[5]``. The registers of trunk0 had 21 over, the
worst 145.9 ps.

Open
----

- The flow's session and a separate session read the trunk7 database up to
  47 ps apart a leaf (the engine's registers, before the common post-tree
  step). With the top's signal estimate while the delays are set (trunk12)
  the leaves relative to ``u_slice3`` agree within 2.3 ps, so the nets to the
  partition pins were most likely estimated as signal nets. That cause is
  not confirmed. The fast corner is 31.4 ps off on ``u_slice2``, over the
  30 ps aim.
- The total latency is about 1 ns at the slow corner, with delay chains of up
  to 24 buffers, so most of each boundary path's clock is not common to both
  ends and the 5% derates take their share. A shorter trunk needs the
  partitions' insertion brought down first.
- The worst setup paths are the ``bw*_ready`` inputs, which meet the slice
  pins with no top logic (-245.9 ps on ``u_slice1/bw_ready`` in trunk12). That
  is the port budget against the slice's own input path, not the trunk.
- ``apb_clk`` gets no tree, since the common settings build only ``clk``
  (354 ps of slew at the slow corner on ``u_apb_regs``).
- 20 registers behind clock gates are over 60 ps of clock slew at the typical
  corner. The views
  have no typical corner, so the partition insertion there is not checked.
- The balance is computed before the common post-tree step, so the port
  buffer and the SRAM loads on leaves are not counted in it. The trunk is
  balanced at the slow corner only. Hold ended 2.0 ps short of the margin.
  Neither global nor detailed routing has run on these trees.

Run 51, placement to global route
---------------------------------

The top was placed again on the views of run 48 (slice, routed) and run 32
(engine, clock tree), with the trunk, the APB tree from its pin (commit
2d6cab0) and clock-gate clones at most 20 um across. Placement repair ended at
+51.4 ps and the tree's repair at -122.5 ps of setup (``u_slice1/bw_ready``)
with hold met at its 10 ps margin and 1,161 hold buffers.

Global routing did not converge. With the platform's 0.25 on M6 and M7, 3,888
gcells overflowed after 20 rounds; with 0.05 on both (flow/viperfish_wbm/config.mk)
the count fell from 3,908 after 5 rounds to 527 after 15 and rose again to
1,843 after 20 and 992 after 25. The overflow is almost all horizontal, on M6
over the west half of the strip (x = 50 to 450 um, most at 350 to 400 um, over
``u_slice1`` next to the engine), where the buses of ``u_slice0`` and
``u_slice1`` to the engine's west edge run over the slices together with the
top region's configuration and task-port wires::

  violation type: Horizontal congestion
	srcs: net:fl_count\[27\] net:lk_req_gen\[23\] net:lk_rsp_page\[37\] net:bw1_data[107]
	comment: capacity:3 usage:4 overflow:1

Each gcell there has 3 tracks of M6 left. The next steps are to move these
buses to M7 where they run north-south and to check how much of M6 the supply
vias from M8 down to the partitions' M5 straps take over the slices.
