Top, ninth route: repeaters on the long boundary nets
=====================================================

Flat timing of run 99 missed setup by up to 502.4 ps at SS on the outer
slices' lookup and fill paths into the engine and on ``u_slice2``'s scan
input (record "Flat timing: boundary nets lost the top's wire"). The
slices' ``lk_`` and ``fl_`` pins sit in the middle third of their south
edge, so the nets to the engine run along the south margin, up to 377 um
with no repeater, and the detailed route laid part of them on M2 and M4
there. The top's own sign-off read the same kind of miss on the scan net
from the engine to ``u_slice2``, 376 um of M4 in the north margin.

Run 104 is the top's flow from synthesis with three changes (commit
c59bf44) and the engine's run 103 in place of run 88:

* Every ``repair_design`` call of the top buffers wires longer than
  ``MAX_WIRE_LENGTH`` = 150 um (``flow/common/wire_length.tcl``, sourced by
  the top's placement hooks and by the global-route hook of every level
  that sets the variable).
* The global router runs resistance-aware (``ENABLE_RESISTANCE_AWARE`` = 1),
  so that long nets take the less resistive upper layers.
* ``pdn_orphans.tcl`` removes a mesh sliver at the core's edge only where
  a strap of the other supply comes within 0.5 um of it. On run 96's
  floorplan it removes 2 of the 11 slivers, the pair over ``u_slice2``
  that broke M8.S.5, and keeps the VSS sliver along the north edge, whose
  removal raised the drop on VSS from 2.61% to 2.97% (run 102).

It ran on eight threads to global route and on ten in the detailed route,
beside the slice's ECO (run 105).

Placement and clock tree
------------------------

The placement repair found 1,029 long wires and buffered 1,043 nets, where
run 96 buffered 346::

  [WARNING RSZ-0065] max wire length less than 264u increases wire delays.
  [INFO RSZ-0037] Found 1029 long wires.
  [INFO RSZ-0038] Inserted 1781 buffers in 1043 nets.

The warning counts the M6 and M7 estimate of the placement steps, on which
a repeater every 264 um is fastest. The limit of 150 um is set by the
routed wires in the margins, which are partly M2 and M4 (0.046 and 0.020
ohm/um against 0.012 on M6).

The trunk balanced the partition pins to the run 103 engine's latest
register at 369.5 ps and the slice's at 426.3 ps, with every leaf within
-11.6 to +14.3 ps of the latest at SS. The repair after the tree stopped at
-283.0 ps (run 96: -81.0 ps) on ``u_free_pages/u_returned``, whose entries
the placer put into the channel west of the engine, about 380 um from the
logic that reads them in the top region.

Global route
------------

==================================  ==================  ==================
figure                              run 96              run 104
==================================  ==================  ==================
extra iterations to 0 overflow      7                   30
first global route                  3 min 9 s           33 min 56 s
wire length                         715,066 um          877,497 um
M6 and M7 usage                     7.43%, 2.84%        9.47%, 6.03%
buffers of the repair after it      137 in 89 nets      629 in 576 nets
setup at SS before its repair       -138.9 ps           -66.6 ps
setup at SS after its repair        -49.7 ps            -40.0 ps
setup TNS at SS after its repair    -2.70 ns            -4.06 ns
==================================  ==================  ==================

The overflow that took 30 rounds lay in the south margin under the east
third of ``u_slice1`` (x = 363 um), where the slices' buffer-write port nets
and the lookup and fill nets with their new margin repeaters cross. The
incremental routes after the repair took 18 min.

The same database routed without the resistance-aware option in a variant
of its own, which was stopped once its figures were known, took 24 min,
gave 917,470 um of wire and began the repair after global route from
-430.7 ps (-24.19 ns), against -66.6 ps (-7.31 ns) with it.

With the router's estimated wires at TT, 7 of 2,504 clock pins read more
than 60 ps of slew, worst 98.8 ps at ``u_free_pages/u_returned`` entries,
on the leaf of tap 2 in the channel west of the engine where the placer put
them. Run 102 had 6 such pins at sign-off, on other registers.

Flat timing at global route
---------------------------

``make flat-timing-grt`` (``scripts/grt_parasitics.tcl``) writes the top's
netlist and the router's estimated parasitics from a global-route database
and times them flat with the routed partitions' sign-off netlists and SPEFs
(slice run 95, engine run 103). It stops on a database without a global
route::

  grt parasitics: FAIL no global route in .../base/4_cts.odb: EST-0005

Setup slack at SS in ``func``, in ps, on run 96's global route (which run
99 routed) and on run 104's:

==============================  ===========  ===========
group                           run 96       run 104
==============================  ===========  ===========
all paths                       -331.9       -34.1
``u_slice3`` lk                 -331.9       +100.8
``u_slice3`` fl                 -102.4       +193.7
``u_slice0`` fl                 -258.1       +45.3
``u_slice0`` lk                 -67.7        +7.1
``u_slice2`` scan               -28.7        +27.9
engine ``tp_``                  -150.1       +15.2
engine ``pf_``                  -13.3        +68.4
engine inside                   -30.0        -30.0
slices inside                   -5.3         -5.2
top inside                      -19.1        +3.6
==============================  ===========  ===========

Every boundary group of run 104 meets setup at SS but ``u_slice1``'s
inputs (-3.2 ps, its reset input). What is left at SS is the partitions'
own misses. Hold at SS reads -42.0 ps on the engine's ``ho_`` inputs from
the top's ports, where run 96 met it (+4.7 ps) and missed by -21.8 ps on
other port inputs. At FF every group meets setup (+187.9 ps), and hold
misses by 41.4 ps on the engine's ``ho_`` inputs and by 21.4 ps on its
``rel_`` inputs (-3.26 ns in all), all from the top's ports. The top's own
timing, which reads the engine's view, repaired hold at global route to
its 10 ps margin, so the view and the flat netlist disagree on these
inputs by about 50 ps. The top's ECO repairs hold on the routed
database, but only on the view's figures. Routed wires came out 170 ps worse than these estimates
on run 99's slowest boundary group, so the figures are a judgement of the
run, not a result.

Detailed route
--------------

The detailed route ran on ten threads beside CI, the slice's ECO and its
sign-off, and was stopped after its sixth pass, when it could no longer
end before the landing and its counts fell slowly:

=====  ==================  ==================
pass   run 99              run 104
=====  ==================  ==================
0      13,375              17,266
1      6,238               8,480
2      6,721               8,645
3      1,708               2,723
4      730                 1,740
5      373                 1,487
=====  ==================  ==================

Run 99 went on to 3 violations by its 22nd pass. Its violations after the
fifth pass were all on M2 to M5, while about three quarters of run 104's
are on M6, V6 and M7::

  Viol/Layer   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
  CutSpcTbl     0    0    0   17    0    8    0    3    0  164    0
  EOL           6    0   10    0    7    0    2    0   41    0   45
  Metal Spac    3    0   24    0    5    0    8    0  191    0   62
  Short        23    5   39    0   11    0   14    1  154   31  194
  eolKeepOut   27    0   35    0   36    0   15    0  143    0  163

The route laid 238 mm on M6 and 153 mm on M7, against run 99's 165 mm and
65 mm at the same pass, so the resistance-aware global route and the new
repeaters, whose nets climb from the channels and margins to M6 and M7,
moved much of the top's wiring onto those two layers. Where on them the
violations lie was not seen, since the router writes its marker report
only at the end. Where the repeaters stand was counted on the
global-route database: of the 2,787 long-wire buffers (``wire*``), 1,549
are in the south margin, 641 in the north margin, 560 in the channels and
37 in the top region, and the margins hold 540 of the 905 other repair
buffers (``place*``). The south margin is 4.3 um tall, so a net that
reaches a repeater there runs along it, on M6 among the horizontal
layers, where before it could cross the slices on M6 at any height. The
violations are therefore most likely in the margins, which is not yet
confirmed. The next run must keep the repeaters of nets that cross a
partition in the channels, spread over their height, and write the
router's report after each pass.

Repeaters kept in the channels (run 106)
----------------------------------------

``flow/common/wire_length.tcl`` now moves every cell that a
``repair_design`` call adds over the span of a block that
``CHANNEL_BLOCKS`` names (the top's partitions) into the channel on its
nearer side, within the block's height, before the flow legalizes it. On
the east end of ``u_slice3``, where no channel lies, the cell goes west.
Run 106 is run 104's global placement taken through the placement repair
again with it, on eight threads::

  [INFO RSZ-0037] Found 1029 long wires.
  [INFO RSZ-0038] Inserted 1781 buffers in 1043 nets.
  [INFO FLW-0966] channel repeaters: 1652 new cells moved off the partitions and margins into the channels

Detailed placement legalized them with a largest move of 66.3 um, and the
placement repair met setup at SS on its estimate (+0.2 ps), as run 104's
did (+0.7 ps). Where the repair buffers stand after placement:

==================================  ==========  ==========
buffers                             run 104     run 106
==================================  ==========  ==========
``wire*`` in the south margin       867         0
``wire*`` in the north margin       447         0
``wire*`` in the channels           288         1,600
``max_length*`` in the margins      21          0
``place*`` in the margins           557         556
==================================  ==========  ==========

The ``place*`` buffers come from the timing-driven global placement, which
left 675 of them over the partitions, and detailed placement legalized
those into the margins. The move does not reach them yet.

Its clock tree and global route ran from that placement. The first global
route reached no overflow after 13 extra rounds in 16 min, where run 104
took 30 rounds and 34 min. Its last overflows were single gcells at the
slices' edges beside the channels (x = 70.7, 238.8 and 421.8 um, among
others), where earlier runs also found few horizontal tracks beside the
partitions' M5 rings, and none in the margins:

==================  ===========  ===========
figure              run 104      run 106
==================  ===========  ===========
wire length         877,497 um   827,233 um
M2 usage            35.46%       31.29%
M4 usage            29.57%       24.39%
M6 usage            9.47%        11.23%
M7 usage            6.03%        4.01%
==================  ===========  ===========

The repair after it was still running at the landing, so run 106 has no
timing at global route and no flat timing yet.
