Runs
====

Every run below went through the flow of this repository on ASAP7 with scan
flops, clock gates, 5% derates and the SDC's uncertainty. Setup slack is at
the slow corner and hold at the fast corner. Up to run 18 they are at
placement with ideal clocks and estimated wires, so hold is not yet
meaningful there, and overflow is the global placer's. From run 19 on the
clocks are propagated, and from run 24 on overflow is the global router's.
Area is the area of the standard cells without taps and fill. Runs 22 and 26
give the repair's own last figures (hold within its 10 ps margin), and run 23
was read from the tree's database in a separate session. Runs on the placeholder netlists (ports of the interface,
a few registers and the memories) only tried the scripts.

===  =============  ============================  ==========================  ===========  ========  =========  ========  =====  ==========  ===================
run  level          RTL                           stage reached               WNS (ps)     TNS (ps)  hold (ps)  overflow  DRC    area (um2)  record
===  =============  ============================  ==========================  ===========  ========  =========  ========  =====  ==========  ===================
1    wbm_slice      placeholder                   placement repair            -246.6       -5,268    0.1        0.19      --     617         scan_and_gates
2    wbm_engine     placeholder                   placement repair            -267.7       -15,541   -24.6      0.19      --     1,388       partition_grid
3    viperfish_wbm  placeholder partitions        detailed placement failed   --           --        --         --        --     --          top_floorplan
4    wbm_engine     a99cfbd (working tree)        detailed placement          -130.2       -94,714   --         0.19      --     --          engine_place
5    wbm_slice      e2f94e8, 108 um outline       global placement refused    --           --        --         --        --     7,675       slice_outline
6    wbm_engine     e2f94e8                       detailed placement          -146.3       -24,499   --         0.19      --     --          engine_place
7    wbm_engine     e2f94e8                       placement repair            -48.8        -130.6    0.0        0.19      --     5,656       engine_place
8    wbm_engine     e2f94e8                       placement repair            -46.1        -72.2     0.1        0.19      --     5,655       engine_place
9    wbm_engine     e2f94e8                       placement repair            -1.9         -13.2     0.0        0.19      --     5,652       engine_place
10   wbm_slice      e2f94e8, 159 um outline       placement repair            -3.6         -19.7     0.1        0.19      --     7,655       slice_place
11   wbm_slice      e2f94e8, 159 um outline       placement repair            -3.0         -28.9     0.0        0.19      --     7,605       slice_place
12   wbm_slice      e2f94e8, 159 um outline       placement repair and ECO    10.1         0.0       0.0        0.19      --     7,606       eco_margin
13   wbm_engine     e2f94e8                       placement repair and ECO    11.4         0.0       0.0        0.19      --     5,652       eco_margin
14   viperfish_wbm  e2f94e8, views before trees   placement repair stopped    -3,997.6     --        --         --        --     1,728       clock_tree_first
15   viperfish_wbm  e2f94e8, views after trees    detailed placement and ECO  -279.1       -2,928    -398.6     --        --     2,033       top_place
16   wbm_slice      fe48ac4                       placement repair and ECO    16.3         0.0       -0.0       --        --     8,198       route_congestion
17   wbm_engine     fe48ac4, channel blockages    global placement stopped    --           --        --         --        --     --          route_congestion
18   wbm_engine     fe48ac4                       placement repair and ECO    11.2         0.0       0.1        --        --     5,670       route_congestion
19   wbm_slice      fe48ac4, port buffer first    clock tree stopped          --           --        --         --        --     --          clock_tree_second
20   wbm_slice      fe48ac4, memories off         clock tree repair failed    -31.6        --        -18.6      --        --     --          clock_tree_second
21   wbm_engine     fe48ac4, memories off         clock tree repair stopped   -97.4        --        --         --        --     --          clock_tree_second
22   wbm_slice      fe48ac4, gate clones          clock tree and repair       -17.1        -90.6     4.6        --        --     9,416       clock_tree_second
23   wbm_engine     fe48ac4, gate clones          clock tree and repair       -71.5        -2,517    -32.7      --        --     6,776       clock_tree_second
24   wbm_slice      run 22, strict adjustments    global route stopped        --           --        --         over      --     --          route_congestion
25   wbm_engine     run 23, strict adjustments    global route stopped        --           --        --         over      --     --          route_congestion
26   wbm_slice      run 22                        global route and repair     -24.2        -679.4    5.8        0         --     9,460       route_congestion
27   wbm_engine     run 23                        global route stopped        --           --        --         over      --     --          route_congestion
28   wbm_slice      8b90115                       global route and repair     -29.2        -129.5    -1.5       0         --     --          engine_corridor
29   wbm_engine     8b90115, memories north       global route stopped        --           --        --         2,761     --     --          engine_corridor
30   wbm_engine     8b90115, west pins in band    pin placement failed        --           --        --         --        --     --          engine_corridor
31   wbm_engine     8b90115, south pins           global route and repair     -90.0        -60,793   --         0         --     --          engine_corridor
32   wbm_engine     8b90115, columns on sites     global route and repair     -179.8       -67,923   --         0         --     --          engine_corridor
33   viperfish_wbm  93cef90, views of runs 28/29  placement repair            -189.3       -881      10.3       --        --     2,009       top_place_second
34   viperfish_wbm  4301c39, chain ends           placement repair            -62.3        -3,246    21.4       --        --     2,082       top_place_second
35   viperfish_wbm  4301c39                       clock tree failed           --           --        --         --        --     --          top_place_second
36   viperfish_wbm  be36e1c, arrival registers    placement repair            -154.5       -5,751    15.6       --        --     2,040       top_place_second
37   viperfish_wbm  be36e1c, queue region         global placement failed     --           --        --         --        --     --          top_place_second
38   viperfish_wbm  be36e1c, queue drawn west     clock tree repair failed    -70.4        -683      -351.7     --        --     2,062       top_place_second
39   viperfish_wbm  be36e1c, M6/M7 estimate       placement repair            +29.9        0         21.1       --        --     1,868       top_place_second
40   viperfish_wbm  be36e1c, partitions as sinks  clock tree repair failed    -261.7       -25,940   -348.6     --        --     --          top_place_second
41   wbm_engine     8b90115, gates on macro tree  clock tree and repair       -69.8        --        -93.6      --        --     --          clock_tree_third
42   wbm_engine     8b90115, gates moved up       clock tree and repair       -29.0        --        -68.0      --        --     --          clock_tree_third
43   wbm_slice      8b90115, gates moved up       clock tree and repair       -9.2         --        -123.1     --        --     --          clock_tree_third
44   wbm_engine     8b90115, subtree, moved up    clock tree and repair       -25.4        --        -121.9     --        --     --          clock_tree_third
45   wbm_slice      8b90115, subtree, moved up    clock tree and repair       -28.6        --        -117.9     --        --     --          clock_tree_third
46   wbm_engine     8b90115, gates drive leaves   clock tree and repair       -7.8         --        -51.1      --        --     --          clock_tree_third
47   wbm_slice      8b90115, gates drive leaves   clock tree and repair       +1.0         0         +2.5       --        --     --          clock_tree_third
48   wbm_slice      8b90115, tree of run 47       routed, GDS, sign-off       -11.6        -158      +0.9       0         1      8,758       slice_route_second
49   wbm_engine     8b90115, tree of run 46       routed, GDS, sign-off       -151.3       -42,880   -80.2      0         2      6,513       engine_route_first
50   viperfish_wbm  be36e1c, clock trunk          clock tree and repair       -121.0       --        -2.0       --        --     --          top_clock_trunk
51   viperfish_wbm  be36e1c, views of runs 48/32  global route failed         -122.5       --        +10.0      --        --     --          top_clock_trunk
52   wbm_slice      8b90115, ECO on run 48        routed ECO, GDS             -45.0        -5,802    +3.3       --        1      --          slice_eco
53   wbm_engine     8b90115, stack gap, straps    detailed route unfinished   -53.1        -530      -50.1      0         18     --          engine_route_second
54   wbm_slice      be36e1c, 171 um outline       routed, GDS, sign-off       -19.6        -153      +6.1       0         0      8,767       slice_route_third
55   viperfish_wbm  be36e1c, R2T drawn west       global route stopped        -160.4       --        +10.0      7,481     --     --          top_route_first
56   viperfish_wbm  be36e1c, M5 ring              global route repair failed  -160.4       --        +10.0      0         --     --          top_route_first
57   viperfish_wbm  be36e1c, 1056 um, mean        clock tree failed           -162.2       --        -54.4      --        --     --          top_route_first
58   viperfish_wbm  be36e1c, 1056 um, latest      detailed route unfinished   -228.6       -7,050    +10.0      0         1,682  --          top_route_first
59   wbm_slice      be36e1c, ECO on run 54        ECO route stopped           +5.1 (est.)  0         +6.1       --        --     --          slice_eco
60   viperfish_wbm  be36e1c, R2T spread by rank   global route stopped        -231.8       --        --         0         --     --          top_route_second
61   wbm_engine     be36e1c, own memory leaves    detailed route lost         -28.1        --        -44.3      0         --     --          engine_route_second
62   wbm_slice      be36e1c, ECO, all rerouted    ECO routed, GDS             -7.3         --        -2.1       --        0      --          slice_eco
63   viperfish_wbm  be36e1c, 1056 um, mean        clock tree                  -163.4       --        -29.9      --        --     --          top_route_second
64   viperfish_wbm  be36e1c, R2T spread by rank   global route lost           --           --        --         --        --     --          top_route_second
65   wbm_slice      be36e1c, rebuild with ECO     ECO routed, GDS, sign-off   -7.3         -38       -2.1       0         0      --          rebuild
66   wbm_engine     be36e1c, rebuild with ECO     ECO routed, GDS, sign-off   -65.8        -6,687    -31.3      0         0      --          rebuild
67   viperfish_wbm  be36e1c, rebuild              detailed route stopped      -293.4       -8,193    +10.0      0         --     --          rebuild
68   viperfish_wbm  be36e1c, far stages drawn     detailed placement          --           --        --         --        --     --          rebuild
69   viperfish_wbm  be36e1c, stages drawn         clock tree, stopped         -244.5       -9,161    +10.1      --        --     --          top_route_third
70   viperfish_wbm  be36e1c, trunk to the mean    clock tree failed           -302.7       -6,250    -36.2      --        --     --          top_route_third
71   viperfish_wbm  be36e1c, run 69 again         global route failed         -244.5       -9,161    +10.1      0         --     --          top_route_third
72   wbm_engine     be36e1c, ECO again            ECO routed, GDS, sign-off   -41.4        -752      -11.8      0         0      --          rebuild
73   viperfish_wbm  be36e1c, reach of 80 um       routed, GDS, sign-off part  -834.6       -32,980   -44.2      0         0      --          top_route_third
73   viperfish_wbm  be36e1c, nets renamed         whole sign-off, 2426c0b     -834.6       -39,530   -73.4      0         0      --          top_route_fourth
74   viperfish_wbm  ab819b4, margins blocked      global route failed         +0.1         0         +9.7       2,394     --     --          top_route_fourth
74   viperfish_wbm  ab819b4, margins open         global route failed         +0.1         0         +9.7       6,990     --     --          top_route_fourth
75   wbm_slice      9856960, rebudget             routed, GDS                 -30.0        -232      -139.9     0         0      --          slice_rebudget
76   wbm_slice      9856960, ECO in place         ECO route stopped           --           --        --         --        --     --          slice_rebudget
77   wbm_slice      9856960, ECO, net unrouted    ECO route out of memory     --           --        --         --        --     --          slice_rebudget
78   wbm_engine     be36e1c, rebudget, ladder     routed, ECO route failed    -45.4        -647      -132.9     0         0      6,563       engine_rebudget
81   viperfish_wbm  29465c1, shared cfg stages    global route and repair     -533.4       -3,739    +3.3       0         --     --          top_route_fourth
82   viperfish_wbm  e1f5b3c, reset flops          global route and repair     -223.5       -8,231    -5.4       0         --     --          top_route_fourth
83   viperfish_wbm  228d08d, new mesh             placement repair            +14.6        0         +2.4       --        --     --          top_route_fifth
84   viperfish_wbm  228d08d, margin rows          global route and repair     -83.3        -255      +9.9       0         --     --          top_route_fifth
85   viperfish_wbm  228d08d, chains walk          global route and repair     -23.8        -100      +10.2      0         --     --          top_route_fifth
86   viperfish_wbm  228d08d, chains in bands      global route and repair     -51.9        -262      +9.9       0         --     --          top_route_fifth
87   wbm_slice      9856960, zero minimums ECO    ECO routed, GDS, sign-off   -18.2        -62       +4.6       0         0      --          partition_zero_minimums
88   wbm_engine     be36e1c, zero minimums ECO    ECO rerouted, sign-off      -79.1        -2,410    -31.1      0         0      --          partition_zero_minimums
89   wbm_engine     be36e1c, ECO around wires     ECO route stopped           --           --        --         --        --     --          partition_zero_minimums
90   viperfish_wbm  a1a9ce4, margin rows          global route failed         +11.5        0         +0.1       5 gcells  --     --          top_route_sixth
91   wbm_engine     be36e1c, ECO along guides     ECO rerouted                -283.3       -3,945    -29.0      0         0      --          partition_zero_minimums
92   viperfish_wbm  a1a9ce4, penalty step 1.03    global route stopped        -932.0       -163,675  +1.2       --        --     --          top_route_sixth
93   viperfish_wbm  a1a9ce4, density 0.6          placement repair failed     -360.2       -8,685    --         --        --     --          top_route_sixth
94   viperfish_wbm  a1a9ce4, M6 and M7 at 0       first route pass, stopped   -167.2       -1,277    --         0         49126  --          top_route_sixth
95   wbm_slice      9856960, hold setup margin    ECO routed, GDS, sign-off   -5.2         -8        +1.2       0         0      --          partition_zero_minimums
96   viperfish_wbm  a1a9ce4, band spread evenly   detailed route, pass 40     -49.7        -2,699    --         0         1      --          top_route_seventh
97   viperfish_wbm  a1a9ce4, band to core edge    global route, stopped       -191.9       -11,872   --         0         --     --          top_route_seventh
98   viperfish_wbm  a1a9ce4, band off the bitmap  global route, stopped       -116.0       -8,759    --         0         --     --          top_route_seventh
99   viperfish_wbm  a1a9ce4, route ends at 23     GDS, whole sign-off run     -245.9       -21,710   -32.7      0         2      2,570       top_route_eighth
100  wbm_engine     be36e1c, flow as it stood     global route and repair     -69.4        -22,087   -61.7      0         --     --          engine_clock_channels
101  wbm_engine     be36e1c, tree in channels     routed, no ECO              -28.1        -101      -26.6      0         0      --          engine_clock_channels
102  viperfish_wbm  a1a9ce4, ECO of run 99        ECO routed, whole sign-off  -256.8       -18,760   +7.2       --        0      2,585       top_eco
103  wbm_engine     be36e1c, ECO of run 101       ECO rerouted, sign-off      -34.1        -606      -27.1      0         0      6,365       engine_clock_channels
104  viperfish_wbm  767ec9c, wires over 150 um    detailed route stopped      -40.0        -4,064    --         0         1,487  --          top_repeaters
105  wbm_slice      9856960, memory clock buffer  second ECO, sign-off PASS   +2.7         0         +0.8       0         0      8,828       slice_clock_pin
106  viperfish_wbm  767ec9c, repeaters channeled  global route and repair     -88.7        -6,628    --         0         --     --          top_repeaters
107  viperfish_wbm  59c9e6b, drawn free pages     global route and repair     -45.9        -831      -51.9      0         --     --          top_channels
108  viperfish_wbm  59c9e6b, trunk to port regs   first route pass, stopped   -34.1        -738      -7.6       0         27911  --          top_channels
109  wbm_engine     be36e1c, ECO of run 103       ECO routed, sign-off FAIL   -14.5        -65       -15.6      0         0      6,431       engine_port_clocks
110  wbm_engine     be36e1c, ECO of run 109       ECO routed, sign-off items  -43.7        -132      -1.9       0         0      --          engine_port_clocks
111  wbm_slice      8b2b44c                       routed, first ECO           -2.4         -3.7      +1.7       0         0      --          slice_gated_clock
111  wbm_slice      8b2b44c, clock and net split  second ECO, sign-off        +5.2         0         +1.9       0         --     --          slice_gated_clock
112  wbm_engine     bf8a96c, count registers      global route stopped        --           --        --         >2,000    --     --          engine_completion_count
113  wbm_engine     b633cb8, count in context     routed, no ECO              -23.7        --        -41.2      0         1      --          engine_completion_count
113  wbm_engine     b633cb8, ECO, SLVT task in    ECO route stopped           --           --        --         --        --     --          engine_eco_route
114  viperfish_wbm  11cfa23, new generator        global route and repair     -127.3       -3,675    --         0         --     --          top_events_first
115  viperfish_wbm  11cfa23, generator rows       global route and repair     -43.7        -1,476    +10.2      0         --     --          top_generator_box
116  viperfish_wbm  11cfa23, buffer chains drawn  global route and repair     -25.9        -1,104    +10.1      0         --     --          top_generator_box
117  viperfish_wbm  11cfa23, free-page band       route did not converge      +18.8        0         +10.4      0         13981  --          top_generator_box
118  viperfish_wbm  11cfa23, wider generator      route stopped after pass 5  +17.3        0         +10.1      0         8475   --          top_generator_box
119  wbm_engine     b633cb8, tree split           routed, no ECO              +7.9         0         -14.8      0         0      --          engine_tree_split
119  wbm_engine     b633cb8, ECO, fit first       ECO routes stalled          --           --        --         --        1975   --          engine_tree_split
120  viperfish_wbm  11cfa23, boxes derated        global route failed         --           --        --         124       --     --          top_route_boxes
121  viperfish_wbm  11cfa23, boxes padded         route stopped after pass 2  +19.9        0         +10.1      0         13731  --          top_route_boxes
122  wbm_engine     b633cb8, fit at global rt     global route, cells fitted  -57.5        -2,927    -7.2       0         --     --          engine_hold_fit
123  wbm_engine     b633cb8, fit beside regs      global route, cells fitted  -82.3        -2,616    -7.2       0         --     --          engine_hold_fit
124  wbm_engine     b633cb8, fit on place wires   global route, cells fitted  -75.3        --        --         0         --     --          engine_hold_fit
125  wbm_engine     b633cb8, run 119 again        routed, no ECO              +4.2         0         -21.8      0         0      --          engine_hold_fit
125  wbm_engine     b633cb8, ECO, regs moved      ECO routed, sign-off        +3.8         0         -10.4      0         0      --          engine_hold_fit
126  wbm_slice      fece0ac, reset mid-segment    routed, no ECO              -25.1        -866      -10.7      0         0      --          slice_conn_reset
126  wbm_slice      fece0ac, ECO, two splits      ECO routed, sign-off        +6.6         0         -8.7       0         0      --          slice_conn_reset
127  wbm_engine     b633cb8, second ECO           2nd ECO routed, sign-off    -2.4         -7        +0.8       0         0      --          partition_second_eco
128  wbm_slice      fece0ac, second ECO, fit      2nd ECO routed              -10.9        -11       -4.9       0         0      --          partition_second_eco
===  =============  ============================  ==========================  ===========  ========  =========  ========  =====  ==========  ===================

Runs 60 to 64 lost their databases and logs when the machine was replaced,
runs 61 and 64 in the middle of a route, so their figures are those read
while they ran. Runs 60 and 61 give their global-route figures. Run 63
stopped after the tree and gives the figures of its repair.

Runs 65 and 66 give the routed ECO's figures from ``scripts/eco_timing.tcl``
and run 67 those of its repair after global routing.
Runs 69 to 71 and 73 give the flow's own last repair figures, after the tree
or after global routing (the flow's SDC, hold with its 10 ps margin, run 70
before its failed legalization), and run 72 the routed ECO's figures from
``scripts/eco_timing.tcl``. Run 73's figures are those of the sign-off
checks that ran on it (``signoff run --only``, not a whole run).
Run 75 gives the routed figures of ``scripts/eco_timing.tcl`` before its ECO,
whose in-place route stopped with DRT-1231 (run 76) and, once more, out of
memory (run 77), both in the first pass.
Run 78 gives the figures of ``scripts/eco_timing.tcl`` on its routed
database before the ECO step, whose detailed route was killed for memory
and then stopped on DRT-1231.
No sign-off run was made on it.
The second row of run 73 gives the whole sign-off run on its database after
its trunk nets were renamed. Run 74 gives the flow's placement repair and
its hold repair after the tree; its global routes failed twice. Runs 81 and
82 give the figures read on their global-route databases with the global
routes' parasitics and ``scan_en`` held at 0.

Runs 90 and 92 give the figures of their placement repair, and run 93 the
repair's last line before legalization failed (DPL-0036). Run 94 gives its
setup read on its global-route database with ``scan_en`` held at 0, and the
violations after the first pass of its detailed route, which was then
stopped. Run 90's global
route failed twice, first on five overflowing gcells and then, with the
overflow allowed, after its repair (EST-0005); run 92 was stopped in its
global route. Runs 89 and 91 give the ECO step's own timing (``make
eco-timing-wbm_engine``); neither replaced run 88.
Run 95 gives the figures of its whole sign-off run, and run 88 had one later
(record "Engine, whole sign-off run").
Runs 96 to 98 give the setup read by the repair after global routing, and
run 96 the violations of its 40th detailed pass, while its route went on.

Run 99 is the detailed route of run 96's global-route database, with its
figures from sign-off's timing part (not a whole run) and the two markers
left by the route.
Runs 100 and 101 give the figures of ``scripts/grt_timing.tcl`` at global route
(run 100) and of ``scripts/eco_timing.tcl`` on the routed database (run 101).
Run 104 gives the setup read by the repair after global routing and the
violations after the sixth detailed pass, where its route was stopped. Run
105 gives the figures of its whole sign-off run. Run 106 gives the setup read
by the repair after global routing, and was stopped in its last incremental
route once run 107 had replaced it. Runs 107 and 108 give ``make
flat-timing-grt`` at their global route (the router's wires of the top, slice
run 105 and engine run 103 from their sign-off runs), setup at SS and hold at
FF over every group, the engine's own paths included, and run 108 the
violations of its first detailed pass, after which it was stopped. Run 109 gives the figures of its
whole sign-off run (checkout of commit 6bc9a20), which fails the port-skew item of ``clocks`` and
is OPEN on slack and electrical. Run 110 gives sign-off's ``slack`` and ``electrical``
items on its database, not a whole run.

Runs 4 and 6 were stopped in the placement repair once their cause was known,
so their slack is that of detailed placement. Run 3 stopped in detailed
placement (DPL-0036) and run 5 before global placement (FLW-0024).

Runs 28 to 39 took partition views from clock-tree databases and ran at three
to six threads side by side. Run 28's detailed route was still running at the
landing with 12,331 violations at 80% of its second pass, and run 32's global
route figures are those of its repair. Run 38 gives the placement figures and
the hold of its failed tree repair.

Run 17 diverged in the IO-free global placement and was stopped. Runs 24,
25 and 27 did not converge at global route and were stopped, run 27 with over
10,000 overflowed gcells. Runs 16 to 27 took the RTL of commit fe48ac4 and the
flow's SDC, which leaves scan_en free.

Run 14 read partition views written before their clock trees and stopped on
buffer count in hold repair. Run 15 is the detailed placement of the top after
the setup pass alone, because hold repair against ideal clocks ran out of
buffers. The flow step of CI (``make ci-flow``, synthesis of every level and
global placement of the slice) ran on commit ec71e5e in 13 min 46 s on four
threads, on a machine busy with other runs.

Runs 111 to 114 took the RTL after commit fe114f2 (the generator's planning requests, the posted
connection reset and the other mends). The figures of run 111 are the project's ECO timing on the
ECO's own extraction, and those of run 113 the ECO plan's reading of the routed database, before
its ECO. Run 112's router still overflowed over 2,000 gcells in its second round of extra
iterations when it was stopped. Run 114 stopped in the repair after its global route.

Run 117's timing figures are those of its global route, and its DRC column the violations after
the eighth pass of its detailed route, which did not converge and has no database. The ECO row of
run 113 stands for the six ECOs of ``runs/engine_eco_route.rst``, none of which routed.

Runs 118 to 121 give the timing of their global route (``scripts/grt_timing.tcl``) and, for the
top, the violations after the last detailed pass before the route was stopped. Run 119's base
routed with no violation, and its ECO row stands for the ECOs of ``runs/engine_tree_split.rst``
that stalled, with the last count of the route around the old wires.

Runs 122 to 124 give ``scripts/grt_timing.tcl`` on their global route after the fit (run 124 the
fit's own report), and runs 125 and 126 the ECO step's timing on each level's own extraction,
before and after its ECO. Run 125 is run 119 built again on a new machine.

Runs 127 and 128 built both partitions again on a new machine, with the same routes and timing as
runs 125 and 126, and give the second ECO's timing on its own extraction.
