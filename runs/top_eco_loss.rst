Top, setup lost after global route (runs 96, 99 and 102)
=========================================================

The top's worst path of run 102, from ``u_r2t_gen/ctx_closed[41]`` to ``u_r2t_gen/state[2]``, read
-256.8 ps at SS, and its database had read -49.7 ps at global route. The three figures belong to
three different paths. The -49.7 ps of run 96's global route was ``u_slice0/scan_in[1]``, and
run 99's -245.9 ps was the scan path from ``u_engine/scan_out[0]`` to ``u_slice2/scan_in[0]``, a
478 um net on M4 with no repeater (run 104 and later put a repeater on every wire over 150 um). The
R2T path became the worst one only in the ECO. The path was timed again on each database, one
openroad session at a time, with the SS libraries, the partitions' views of runs 95 and 88 and the
func constraints. The global-route states used ``estimate_parasitics -global_routing`` and the
routed ones their SPEF.

======================================  =========  ==============================================
database                                slack      data path from the launch clock pin
======================================  =========  ==============================================
run 96, global route (estimate)         +70.2 ps   706.8 ps
run 99, routed                          -0.6 ps    773.9 ps
run 102, the ECO's global route         -145.2 ps  not split
run 102, routed                         -256.8 ps  1,030.4 ps
======================================  =========  ==============================================

The ECO
-------

The ECO's setup plan sized ``u_r2t_gen/_2269_`` from INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_R, which
is worth +18.5 ps on run 99's wires. The two cells have different footprints, so the input net
``u_r2t_gen/net6070`` lost its wire and went to the incremental global route with 870 other nets.
About 258 of them pass the bitmap's south-east corner (x 44 to 62 um, y 74 to 110 um), where run 99's
wires already held 72 to 79% of the M3, M5 and M7 tracks. The route ended with ``GRT-0115`` and gave
the net a loop around the bitmap. The detailed route followed its guides:

================  ==========  =====================  ==========
``net6070``       run 99      run 102 global route   run 102
================  ==========  =====================  ==========
length            46.1 um     323.2 um               279.0 um
vias              56          97                     157
wire C, R         10.9 fF,    48.1 fF, 6.0 kohm      52.4 fF,
                  1.7 kohm                           6.7 kohm
slew at the load  40.7 ps     373.5 ps               435.7 ps
================  ==========  =====================  ==========

The inverter behind it then took 200.7 ps for 90.9 ps. Fifty-six of the 871 rerouted nets ran more
than twice their half-perimeter, so the loss is not particular to this net. Routed alone around
run 99's wires, ``net6070`` took 46.7 um. The ECO's own global route had already read -145.2 ps, but
its detailed route was started without timing it.

Run 99's own loss
-----------------

Between run 96's global route and run 99's route the path lost 70.8 ps without a detour: routed
lengths and layers match the global routes within 6%, and 81 to 99% of each wire lies in a guide of
its layer. Extraction read 0.19 to 0.25 fF/um on the path's nets in the top region, where the estimate
gives 0.15 to 0.16. Over all nets of ``u_r2t_gen`` the routed capacitance is 27% above the estimate,
against 9% over the whole top. The weak INVx1 on a 72 um net took the largest share. Global placement
had also put the top-level buffer ``place4087`` on that net at x 16.5 um, 44 um west of its driver,
before the band draw, which moves only the cells of the drawn modules. Fifty of the 93 top-level
buffers on drawn nets stood outside the band.

Fixes
-----

* The top's ECO plan swaps threshold voltages only (``ECO_SETUP_SEQUENCE_viperfish_wbm`` in
  ``mk/eco.mk``), and twins keep their wires. A top ECO is judged with ``make eco-repair-viperfish_wbm``
  on its own global route before the detailed route starts.
* The repairs of the top keep 30 ps of setup (``SETUP_SLACK_MARGIN``), which covers the 70 ps that the
  capacitance of the region cost the path over its whole chain.
* A top-level buffer or inverter whose other pins all belong to drawn cells follows them into the
  band (``flow/viperfish_wbm/post_global_place.tcl``). On run 106's global placement 240 did.

Not checked
-----------

The ECO kept no congestion report, so where its ``GRT-0115`` pointed was read from a new global route
of the same 871 nets, which overflowed in three gcells at x 49.6 to 53.6 um, y 88.9 to 91.8 um, on
the bitmap's read data. Track occupancy was counted from the DEF against raw tracks, not the router's
capacity. The ECO's detailed route wrote no markers between passes. The fixes were first placed in
run 107 and are not yet measured after routing.
