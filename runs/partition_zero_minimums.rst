Partitions on zero input minimums
=================================

The rebudget's first version gave the early input groups of both partitions
negative minimum delays, and neither partition could meet them (records
"Slice on the rebudget" and "Engine on the rebudget"). Commit 228d08d sets
every input minimum of both partitions back to 0, in their constraints and
in their sign-off port entries, and leaves the maximum delays of the
rebudget as they were. The hold of paths across a boundary is then the top's
to close. Runs 87 and 88 are the ECO steps of the routed slice of run 75 and
the routed engine of run 78 on those constraints, each on four threads, with
hold repaired to 10 ps in the slice and 15 ps in the engine.

Run 87, the slice's ECO
-----------------------

The plan swapped three cells to a faster threshold voltage and sized up two,
and found no clock gate and no driver to size for slew. The second session
buffered the eight scan ports and inserted 88 hold buffers, and repair left
three shift-path endpoints below the margin::

  [INFO RSZ-0032] Inserted 88 hold buffers.
  [INFO FLW-0984] eco: 98 new, resized or moved cells, 3 threshold-voltage
                  swaps in place, 98 nets unrouted, 96 new nets

The first attempt of this run stopped at DRT-1231 on ``u_bw/entry[130]/SE``
(run 76), so ``net7266``, the scan-enable leaf that feeds it, was unrouted
by name as well. The detailed route then ended with no violation after six
passes (321, 36, 38, 2, 2, 0) in 57 min. The step's own timing sessions
(``make eco-timing-wbm_slice``, the routed database and its SPEF):

==============================  ===========  ===========
figure                          before       after
==============================  ===========  ===========
setup at SS                     -30.0 ps     -18.2 ps
endpoints under 0 at SS         33           8
hold at FF                      -14.9 ps     +4.6 ps
hold at SS                      -13.2 ps     +18.2 ps
hold at TT                      -13.7 ps     +11.1 ps
ports without a buffer          8            0
slew over the limit             0            0
==============================  ===========  ===========

The 8 setup endpoints lie inside the slice, on the header beat to the
delineation state, as in run 75. The cells on them are already at the
fastest threshold voltage, so the ECO cannot mend them without moving cells.

The hold step of commit 8138926 puts a buffer at each endpoint that
``repair_timing -hold`` leaves under its margin with over 100 ps of setup
slack. It inserted none in this run, and its log did not say why, so the
step now logs how many endpoints it finds in each round.
