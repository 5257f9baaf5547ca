Top placement with partition views
==================================

The top of commit e2f94e8 was placed in its derived die of 1008 by 138 um, with
the views of the placed partitions taken after their first clock trees (see the
record of those trees). Global placement first diverged, with the overflow
between 0.65 and 0.72 and the density penalty rising past 9e17 at iteration
2780. The top's 1,728 um2 of cells fill 17% of rows split into the top region
and five channels of 8 um, and the routability mode inflated cells there. With
``GPL_ROUTABILITY_DRIVEN = 0`` it ended in 70 to 112 s. Detailed placement took
299 s to legalize the repeaters that repair put over the partitions into the
channels.

The placement repair of the flow then stopped in hold repair, which at this
stage works against ideal clocks::

  [INFO RSZ-0032] Inserted 4044 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

so the detailed placement was repaired for setup only, by the flow's second
pass (``flow/common/eco.tcl``) in a session of its own::

  before wns_slow -345.1 tns_slow -15265.2
  after wns_slow -279.1 tns_slow -2928.2

The worst paths, at the slow corner::

  u_slice3/rst_n (wbm_slice)     -279.1
  u_slice3/bw_ready (wbm_slice)  -209.4   (the same on every slice)
  u_slice2/rst_n (wbm_slice)     -188.1
  u_slice0/scan_in[3]            -67.6
  g_far[3].u_cfg_stage/out_data[37]  -57.0
  u_event_queue/u_queue/entries[3][9]  -25.9

The reset path does not depend on how the views carry the clock. From
``core_rst_n`` in the top region to ``u_slice3/rst_n`` at the east end, the
wire and its 12 repeaters and inverters take 799 ps, more than the cycle leaves after the
register (865.6 ps of arrival). The far slices need their reset retimed in a
channel, as the cfg bus already is (``g_far``), which is a change to the top's
RTL. The slices' ``bw_ready`` and ``rst_n`` slack also rests on the clock
latency that the views add to their inputs (``macro clock tree delay`` of
-496.9 ps at the slow corner), which ideal clocks at the top do not offset.
A model that moved each partition's clock pin early by its view's insertion
delay was tried and removed: it offset the inputs but not the outputs, whose
arcs leave the tree out. These slacks are estimates until flat timing.

The lookup wires fit their budget of 504 ps (top wire only, at the slow corner,
with placement estimates)::

  u_slice0/lk_req_valid -> u_engine/lk0_req_valid   187.1 ps
  u_slice3/lk_req_valid -> u_engine/lk3_req_valid   229.4 ps
  u_engine/lk3_rsp_valid -> u_slice3/lk_rsp_valid   196.5 ps
  u_engine/lk0_rsp_valid -> u_slice0/lk_rsp_valid    58.4 ps

so the top adds no register to the lookup, and the round trip stays at the
RTL's six cycles. The views' own clock-to-output on these pins is 126 to
196 ps, and ``lk0_rsp_valid`` exceeds the partition budget of 180 ps by 16 ps.

The floorplan check passes every item but the outline (1008 um against the
plan's 804 um), including the five chains, traced through the partitions'
own chains.
