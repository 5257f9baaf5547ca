Top, seventh route
==================

The first detailed pass of run 94 left 49,126 violations (record "Top,
sixth route"). Run 96 takes the same floorplan, pins and RTL (commit
a1a9ce4) from the placement with ports onward, with the top region's band
spread to an even density after the draw.

Cause
-----

The hook after global placement (``flow/viperfish_wbm/post_global_place.tcl``)
draws the event queue, the R2T generator, the APB register file and the
response stage into a band of the top region from x = 41.2 um to 69.0 um,
each module spread along x by its placed order. It keeps each cell's y. At
a density of 0.7 the placer had packed the top region's logic between
y = 35 um and 80 um, so the draw piled 1,100 um2 of cells onto the 0.7 that
the placer had left there, and detailed placement filled the rows. Cell
area over 5 um bins of run 94's global-route database (extract, x across,
y up)::

     y   40-45  45-50  50-55  55-60  60-65
    70    0.91   0.95   0.65   0.43   0.26
    60    0.78   0.97   0.84   0.80   0.28
    50    0.99   1.01   1.03   0.91   0.55
    40    0.91   1.02   1.03   0.99   0.89

The top region as a whole holds 12,424 cells and 1,668 um2 in 5,785 um2 of
rows (29%), and x = 5 um to 35 um below the bitmap stayed almost empty. The
global route's guides show where the wires went: 200,000 of the 281,000
guides lie in the top region, 66,000 of them on M2. The detailed route's
count rose in four steps of about 12,000, one for each class of its
interleaved workers, as one dense area would make it.

The first pass was run once more to write its markers, but the router
writes them only after the second pass, which was stopped at 20% to free
the machine for run 96. So the markers of run 94 were not read, and the
cause rests on the density map.

Change
------

After the draw, every movable cell in the band between y = 6 um and 132 um
is spread by its share of the cell area, first over the band's height, then
along x in strips of 4 um, each axis in placed order. Run 96::

  [INFO FLW-0959] band: 9004 cells, 1261.9 um2 spread over 27.8 by 126.0 um

The same bins after the change read 0.26 to 0.57, and the only bins over
0.9 left are two at the north edge (y = 130 um, x = 55 um to 65 um), above
the band.

Results
-------

======================================  ===========  ===========
figure                                  run 94       run 96
======================================  ===========  ===========
setup after placement repair (SS)       +11.5 ps     +10.3 ps
hold after placement repair (FF)        +0.1 ps      +0.1 ps
global route overflow                   0            0
setup at global route (SS)              -167.2 ps    -49.7 ps
TNS at global route                     -1,277 ps    -2,698.8 ps
violations after the first pass         49,126       13,375
violations after the second pass        --           6,238
violations after the 40th pass          --           1
======================================  ===========  ===========

The first pass took 34 min on ten threads, as long as run 94's::

  [INFO DRT-0199]   Number of violations = 13375.

At global route the worst paths are top ports that meet partition pins
through one buffer, as in run 94: ``scan_in[1]`` into ``u_slice0`` (-49.7
ps), ``ho_ready`` into ``u_engine`` (-49.1 ps), ``rel_`` into ``u_engine``
(-35.8 ps) and ``tcp0_data`` into ``u_slice0`` (-35.1 ps on 101
endpoints). Each has 18 to 29 ps of top cells and wire, and the rest of
the miss lies between the budgets and the partitions' port registers, which
are clocked ahead of their registers' mean arrival (Specification, section
"Rebudget"). The event queue path into the register file's read data that
led run 94 (-167.2 ps) is no longer among the misses. The one top-internal miss is ``u_free_pages/op_bit`` into
``summary`` (-24.3 ps, 10 endpoints).

Detailed route
--------------

The second pass left 6,238 violations, and the router's marker file of that
pass put 4,995 of them in the top region and 903 in the channels. From
the ninth pass on, every marker lay in the top region between x = 40 um and
60 um and y = 80 um and 100 um, beside the bitmap's south-east corner. The
bitmap's 520 signal pins all lie on its east edge (x = 37.2 um, y = 87.7 um
to 134.3 um), and the spread had put cells at the band's 0.36 right against
them. The passes brought that area down slowly::

  passes 1 to 7:    13375  6238  6721  1708  730  373  312
  passes 8 to 14:   296  277  207  163  117  110  101
  passes 15 to 21:  77  12  12  12  9  9  9
  passes 22 to 30:  3  2  2  2  2  2  2  2  2
  passes 31 to 40:  1  1  1  1  1  1  1  1  1  1

The nine left after the 19th pass were M3 spacing and shorts between signal
wires and the M3 landings of the supply via stacks, which run from the M8
straps to the M2 rails every 5.4 um in x and y. All lay between y = 86 um
and 94 um, at x = 44.6 um, 50.0 um and 55.4 um. The one left from the 31st
pass on is of that kind::

  violation type: Metal Spacing
        srcs: net:u_r2t_gen/_1196_ net:VSS
        bbox = (50.0250, 88.5430) - (50.0400, 88.5770) on Layer M3

The route was still in its 41st pass of 64 at the landing, and the router
writes its database only at the end, so run 96 has no routed database. The
next run should end its route after fewer passes, so that the database is
written, and mend what is left by a scripted step on the routed database
that takes the last nets' wires off and routes them again, as the
partitions' ECO steps do.

Bands that keep clear of the memories
-------------------------------------

Runs 97 and 98 tried to keep the spread cells out of the 12 um east of
each memory. Both were stopped at global route, because the long paths to
the far response stages got worse than run 96's:

=================================  ===========  ===========  ===========
figure                             run 96       run 97       run 98
=================================  ===========  ===========  ===========
band's west edge away from memory  41.2 um      5.1 um       41.2 um
strips beside the bitmap start at  41.2 um      49.2 um      49.2 um
strips beside the session table    41.2 um      32.7 um      41.2 um
cells spread                       9,004        10,899       7,874
share of the band's rows           0.36         0.32         0.38
setup after placement repair       +10.3 ps     +11.9 ps     +10.4 ps
setup after the tree's repair      -81.0 ps     -97.7 ps     -92.6 ps
setup at global route              -49.7 ps     -191.9 ps    -116.0 ps
TNS at global route                -2,699 ps    -11,872 ps   -8,759 ps
endpoints under 0                  196          555          459
=================================  ===========  ===========  ===========

In runs 97 and 98 the worst endpoints are the response stage between the
western slices (``u_rsp_mid/out_data``). Neither change was kept, and
neither was routed in detail, so whether either would have cleared the
bitmap's corner is not known. Their version of the hook was not committed.
