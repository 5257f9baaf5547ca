Top, room for pin access in the generator's rows (runs 120 and 121)
===================================================================

Run 118 (``runs/top_generator_box.rst``) met setup and hold after its repair at global route
with no overflow, but its detailed route fell slowly: 23,282, 14,799, 14,162, 10,036, 9,061 and
8,475 violations after passes 0 to 5, about 30 minutes a pass at eight threads. With the
flow's limit of 23 passes that route would not have ended within a session, so it was stopped
after pass 5.

Where the markers are
---------------------

The markers of pass 5 (``5_route_drc.rpt-5.rpt``), binned by 20 um, lie in two places: the R2T
generator's rows between the session table and the bitmap (x 0-40 um, y 60-100 um, 5,915
markers) and the free-page band east of the bitmap (x 40-80 um, y 100-140 um, 2,457). Their
nets are the generator's (10,339 net references) and the free-page logic's (4,689), against
1,548 of the top's own nets elsewhere. End-of-line keep-outs (3,768) and shorts (2,370) lead, on
M2, M3 and M4 about equally. The global router had found no overflow there, so the detailed
router's trouble is the cells' pin access and the short wires between them, not the number of
tracks.

Runs
----

Both runs start from run 118's clock tree and change only the step before global routing
(``flow/viperfish_wbm/pre_global_route.tcl``), in two boxes: x 0-55 um, y 48-86 um (generator) and
x 39-68 um, y 89-136 um (free-page band).

Run 120 gave global routing less of each layer in the boxes (M2 0.5, M3 0.45, M4 0.4, M5 0.3,
against the level's 0.25 to 0.1) and every cell there a site of room on each side. The first boxes
reached the memories' edges, and over gcells that a memory already blocks the adjustment wrapped
the capacity round (``GRT-0114 Underflow in reduce: cap, reducedCap: 0, 65529``, 290 times), so
the router counted ten times the real M2 to M4 resources; that run was stopped. With the boxes
clear of the memories the global route ended with 124 gcells of overflow, 63 of them on M6, and
717 mm of wire against run 118's 599 mm (``GRT-0116``).

Run 121 keeps the level's layer adjustments and only pads the cells: 11,490 cells get a site on
each side, and the detailed placement moved them by 0.4 um on average (18.5 um at most, 2% more
half-perimeter wire).

====================  ======================  ======================  ======================
                      run 118                 run 120                 run 121
====================  ======================  ======================  ======================
global route          no overflow             124 gcells overflow     no overflow
wire                  599,028 um              716,929 um              612,700 um
setup at SS (GRT)     +17.3 ps                --                      +19.9 ps
hold at FF (GRT)      +10.1 ps                --                      +10.1 ps
====================  ======================  ======================  ======================

Setup and hold are ``scripts/grt_timing.tcl`` on the repaired global route, with the engine's
views of run 113 and the slice's of run 111.
