First clock trees of the partitions
===================================

The top's placement needs views of the partitions, and a view written before
the clock tree counts the unbuffered clock net as its latency. The first top
placement read such a view::

  864.0 ^ u_engine/clk (wbm_engine)
  -4104.9 -3240.9   macro clock tree delay
  -3997.6   slack (VIOLATED)

and its repair stopped on buffer count (RSZ-0060). The partitions' views now
come from the clock tree step (``make cts-LEVEL``, then ``abstract-LEVEL``).
This record keeps what that step showed. The clock tree is not the target of
this stage, and neither tree is tuned yet.

The tree is built with BUFx12, BUFx8 and BUFx4 in LVT, clock wires estimated
on M5, and the post-tree repair of ``flow/common/post_cts.tcl``. The views give
these insertion delays, against about 150 ps in the plan::

  wbm_slice   max_clock_tree_path 657.7 ps (slow)   min 288.8 ps (fast)
  wbm_engine  max_clock_tree_path 555.4 ps (slow)   min 213.7 ps (fast)

The slice tree has 56 gated branches and the engine's 135. On the engine the
post-tree repair ended at -75.4 ps of setup, on the enable of a clock gate in a
hand-off queue, and at -61.6 ps of hold after 5,860 hold buffers (5.2% more
area). On the slice it stayed at -134.4 ps on ``u_crc/u_gate_v/u_icg/ENA`` for
13 minutes and was stopped, and the slice view was written from a tree without
that repair. Clock gate enables lose the gate's own early clock, so gates will
need to sit near their registers' branch roots, or the enables one cycle
earlier. Hold and insertion delay at the ports follow from the tree length,
which the top tree must offset.
