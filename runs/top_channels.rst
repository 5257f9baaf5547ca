Top, logic kept in its region and the trunk balanced to port registers (runs 106 to 108)
=========================================================================================

Run 106 (commit 68e9b6d) moved every long-wire repeater that the repair puts over a partition into
the nearer channel. Its repair after global routing read -88.7 ps at SS, worse than run 104's
-40.0 ps, with the worst endpoints in ``u_free_pages/u_returned``, the bitmap's queue of returned
pages, which the placer had put in the channel west of the engine, 380 um from the bitmap that it
writes. The clock pins of that queue had read 98.8 ps of slew on run 104.

Placement (run 107)
-------------------

Run 107 (RTL of commit 59c9e6b, with the POOL_BASE refusal) changed three things in
``flow/viperfish_wbm/post_global_place.tcl`` and one in the configuration:

* The free-page logic is drawn into the top region's band with the R2T generator, the event queue
  and the register file (4,146 cells from x 1.2 to 504.1 um), so only its first register takes the
  ``pf_`` wire from the engine.
* A top-level buffer or inverter whose other pins all belong to drawn cells follows them into the
  band (60 buffers), where run 99 had left 50 of 93 outside it (record "Top, setup lost after
  global route").
* The buffers that the timing-driven global placement adds go to the nearer channel when they
  stand over a partition, as the repair's repeaters do (379 cells).
* The repairs from the clock tree on keep 30 ps of setup (``SETUP_SLACK_MARGIN``). Run 107's
  placement repair ran before that setting and kept none.

::

  [INFO FLW-0954] u_free_pages: 4146 cells from x 1.2-504.1 um drawn into 41.2-69.0 um
  [INFO FLW-0960] band: 60 top-level buffers drawn to the cells they connect
  [INFO FLW-0966] channel repeaters: 379 new cells moved off the partitions and margins into the channels
  [INFO FLW-0980] clock trunk: tap 2 at x 430.0 um with 15 sinks

The first global route reached no overflow in 9 extra rounds and 8.6 minutes with 719,469 um of
wire (run 106: 13 rounds, 827,233 um; run 104: 30 rounds, 877,497 um). The repair after it found
1,178 long wires, inserted 1,255 buffers and moved 1,169 of them into the channels, and the
incremental route after it took 11.6 minutes.

Trunk (run 108)
---------------

``make flat-timing-grt`` on run 107 put the registers on the two sides of each boundary 147 to
193 ps apart at SS, because the trunk balances each partition pin to the partition's latest
register (426 ps after the pin in the slice), while its port registers sit near the mean (263 ps).
The views now also write the mean arrival of the port registers, the registers that meet a port
through buffers only (``scripts/write_views.tcl``), and ``TRUNK_BALANCE`` = ports balances each
partition pin to it. Run 108 is run 107's placement with the clock tree and global route done
again that way. The trunk put the registers of every tap and every partition within 14 ps at SS:

::

  [INFO FLW-0986] clock trunk: clk_tap_2          15 delay buffers, registers at 699.9 ps (-1.7) at slow
  [INFO FLW-0986] clock trunk: clk_pin_u_engine    1 delay buffers, registers at 711.8 ps (+10.2) at slow
  [INFO FLW-0986] clock trunk: clk_pin_u_slice0    6 delay buffers, registers at 715.5 ps (+13.9) at slow

Flat timing at global route (the router's wires of the top, slice run 105 and engine run 103 from
their sign-off runs):

======================================  ==============  ==============
figure                                  run 107         run 108
======================================  ==============  ==============
setup at SS, worst of all paths         -45.9 ps        -34.1 ps
setup at SS, engine's own paths         -30.0 ps        -30.0 ps
setup at SS, worst boundary group       -45.9 ps        -16.3 ps
                                        (engine scan)   (engine ho)
setup at SS, top's own paths            -13.4 ps        +21.1 ps
setup at SS, each slice's own paths     +5.6 ps         +5.6 ps
hold at FF, each slice's own paths      +9.5 ps         +9.5 ps
hold at FF, worst of all paths          -51.9 ps        -7.6 ps
hold at FF, boundary groups             -51.9 ps        +10.6 ps
                                        (engine ho)
boundary skew at SS                     147 to 193 ps   30 to 63 ps
boundary skew at FF                     68 to 120 ps    29 to 57 ps
======================================  ==============  ==============

Each slice instance reads the same figures for its own paths in all four placements, against
+2.7 ps of setup and +0.8 ps of hold in its own sign-off run (run 105), so flat timing does not take
the slice's hold margin here. The engine's own paths are those of run 103, whose misses the engine's ECOs take out (record
"Engine, port register clocks and the second and third ECOs").

Detailed route
--------------

Run 108 went on to detailed routing beside the engine's ECO routes and a landing check, on eight
threads. Its first pass took 44.6 minutes at a peak of 18.6 GB and left 27,911 violations, against
run 104's 17,266 and run 99's 13,375 after their first pass. Unlike run 104's, four fifths of them
lie on M2 to M5:

::

  Viol/Layer      M2     M3     M4     M5     M6     M7
  Short         1396   1405    941   1001    815   1012
  eolKeepOut    3177   1959   2850   1882    828    460
  Metal Spacing  432   1512    418    314    919    268

The route was stopped in its second pass to give the machine to the engine's ECO, so whether the
channels and the band route clean is not known yet. The top's final run routes again with the
engine's final views.

Not checked
-----------

The skew check's limit of 30 ps is still missed at global route by ``u_engine`` and ``u_slice1``
(63 ps, between ``u_slice1/reset_internal`` and the engine's fill queue) and by ``u_slice2`` and
``u_slice3`` (46 and 41 ps, at the response stage east of the engine). The views of engine run 103
give its port registers' mean. The VSS drop of the margin rows was not measured on these runs.
