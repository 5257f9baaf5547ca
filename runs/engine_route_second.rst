Second detailed route of the engine
===================================

Run 53 took the synthesized engine netlist of run 49 (RTL 8b90115) through
floorplan, placement, clock tree, global and detailed routing with the flow of
commit 10fbdeb, as flow variant ``e2`` at four threads. Floorplan and
placement took 6 minutes, the clock tree 3 and global routing 11, at most
2.1 GB.

Floorplan
---------

The two context memories of each stack now stand 1.44 um (30 M4 tracks)
apart, as in the slice, so the read-data pin ``context_rdata[0]`` of the upper
memory no longer sits at the edge of the lower one. The lower memories of
both stacks moved down to y = 43.34 um, and the corridor under them is 1.44 um
lower there::

  [INFO FLW-0921] macro g_bank\[0\].u_bank/u_context/u_macro at (100.008, 86.784) MY
  [INFO FLW-0921] macro g_bank\[1\].u_bank/u_context/u_macro at (100.008, 43.344) MY

Power grid
----------

The worst drop of run 49 was not in the corridor but in the channels between
the memory columns, at the ends of their rows. The rails on M1 and M2 are fed
only where they cross an M5 strap, and the 5.4 um strap pitch does not follow
the channels. In the channel between the third fill memory and the last
page-map memory the rows start at x = 217.67 um, just east of the strap pair
at 217.32 to 217.63 um, so 5.2 um of rail hung from the pair at 222.72 um.
Its west end held a clock leaf buffer (sign-off voltages, VDD)::

  clkbuf_leaf_130_clk,VDD,M1,218.2140,49.4100,0.691230
  g_bank\[3\].u_bank/_5961_,VDD,M1,219.5910,49.4100,0.693608
  clkbuf_leaf_99_clk,VDD,M1,128.2500,82.3500,0.694978

The second site is the east end of the context channel, 4.9 um past the last
strap. The corridor's rows are fed from both ends and dropped at most 0.33%.

``flow/wbm_engine/pdn.tcl`` keeps the partition grid and adds a strap pair
just inside every row end that has none within a quarter pitch. The row ends
are found from the rows that the tap step leaves around the memories' halos,
so the pairs follow the floorplan. Run 53 got eleven pairs::

  [INFO FLW-0945] strap pair at 19.918 um for a row end
  [INFO FLW-0945] strap pair at 218.032 um for a row end

The supply pins stay the M5 straps. A static analysis with the flow's own
``analyze_power_grid`` on the routed database of run 49, with its grid rebuilt
by the new script (STA power at TT, default activity), gave 1.12% on VDD and
1.05% on VSS with the old grid and 0.32% and 0.34% with the new one.

Global route
------------

The repair after global routing now runs with ``GRT_HOLD_SLACK_MARGIN =
-1000``, which the flow's global-route hook copies into the hold margin, so
its hold pass has nothing to repair. Global routing needed nine extra
iterations and ended with no overflow. The setup pass took 227 seconds of the
step's 10.6 minutes::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -164.557 |   -63763.3 |   -23177.1 |    791 | g_bank_0_u_bank_u_handoff_queue_347__leaf73/ENA
    final |      29 |     563 |       86 |      6 |    99 |    +0.1% |  -37.873 |   -57214.1 |     -269.1 |     16 | g_bank_0_u_bank_u_handoff_queue_347__leaf73/ENA
  [INFO RSZ-0033] No hold violations found.

A separate session on the global-route database, with slow, typical and fast
Liberty and the global-route parasitics, read -53.1 ps of setup at SS (TNS
-529.5 ps) and -50.1 ps of hold at FF (TNS -2,025 ps). Three of 8,384 register
clock pins were over 60 ps of slew at TT, the worst 69.5 ps at
``g_bank[0].u_bank/task_response_data[35]``. Sign-off counted 70 on the routed
database of run 49, before clones were limited to 20 um.

The worst setup and hold paths both pass through one leaf net.
``post_cts.tcl`` hangs each memory's clock pin on the leaf of the nearest
register of its former clock net, and the two context memories of a stack
share that register, so ``clknet_leaf_88_clk`` drives both memories of banks
0 and 1 (25 fF each, the upper pin 43 um north) besides seven registers, two
gate clones and a load inverter. At SS the leaf buffer takes 149.0 ps, and its
output switches 129 ps after that of the leaf that clocks the capturing gate
clone::

     12   68.3   85.8  149.0  420.3 ^ clkbuf_leaf_88_clk/Y (BUFx12_ASAP7_75t_L)
      5    3.9   23.3   50.9  471.2 ^ g_bank_0_u_bank_7421__leaf31/GCLK (ICGx3_ASAP7_75t_L)

That late launch from ``context_lo[10]`` sets the worst setup path, into the
enable of a hand-off queue gate clone. At FF the same leaf clocks the upper
context memory at 328.9 ps, 131 ps after its launching register, and the
memory's inputs miss hold by up to 50.1 ps. ``clknet_leaf_99_clk`` does the
same for banks 2 and 3.

Detailed route
--------------

Four threads and up to the flow's default of 64 passes (run 49 stopped at
30). The first pass left more violations than run 49's 16,039, and the last
few dozen stayed in one spot, at a peak of 17.9 GB.

=====  ==========
pass   violations
=====  ==========
0      17,404
1      3,199
2      2,594
3      408
4      328
8      151
12     97
14     50
21     26
28     24
30     23
32     18
=====  ==========

Every violation after pass 10 lies between x = 5 and 10 um and y = 10 and
25 um, where the ports of slices 0 and 1 enter the corridor from the west edge
and the core strap pair at x = 6.72 to 7.03 um stands in their way. Most are
short and end-of-line faults on M2 to M4 and M3 spacing to the VSS strap's
vias::

  violation type: Metal Spacing
	srcs: net:VSS net:net11220
	bbox = (6.8250, 17.2630) - (6.8400, 17.2970) on Layer M3

None lies at the context memories or at the strap pairs added at the row
ends. After 32 passes and 2 hours 55 minutes the route had not finished, so
run 53 reached no routed database, GDS or sign-off run.

Results
-------

Run 53's figures come from the global-route database and are estimates
against run 49's sign-off. The memories' timing views are the same at every
corner, so slack at their pins is an estimate in both runs.

==================================  ====================  ====================
figure                              run 49 (sign-off)     run 53 (global route)
==================================  ====================  ====================
setup at SS (ps)                    -151.3                -53.1
setup TNS at SS (ps)                -42,880               -529.5
hold at FF (ps)                     -80.2                 -50.1
register clock pins over 60 ps, TT  70 (worst 233.4 ps)   3 (worst 69.5 ps)
pins over 0.32 ns of slew at SS     174                   0 (worst 0.167 ns)
IR drop VDD / VSS                   1.25% / 1.19%         0.34% / 0.39% [1]_
M4 spacing at context_rdata[0]      2                     0 [2]_
global route overflow               0                     0
==================================  ====================  ====================

.. [1] ``analyze_power_grid`` on the global-route database with STA power at
   TT. On run 49's database the same analysis read 1.12% and 1.05%, against
   sign-off's 1.25% and 1.19%.
.. [2] After 32 passes of detailed route, with 18 violations elsewhere.

Open items
----------

- Hold at FF is left to the ECO step on the routed database, as intended.
  After the tree the flow's repair ended at -13.3 ps at
  ``g_bank[0].u_bank/u_fill/u_macro/wd_in[80]`` (run 46: -51.1 ps), and global
  routing took it to -50.1 ps at the context memories.
- The memory clock pins share leaf nets with the registers nearest to them,
  and a context stack puts two 25 fF pins 43 um apart on one leaf. Each
  memory, or each stack, needs a leaf of its own.
- The detailed route at the west pins did not converge in 32 passes. The
  strap pair at x = 6.72 um stands in the entry of the 372 west pins.
- Sign-off was not run on run 53, so DRC, LVS, extracted timing, power and IR
  drop at sign-off, and the ports' skew are unchecked.

Third run, leaves and the side-port band
----------------------------------------

Run 61 (flow of commit 1ea515b) takes both open items of run 53. Each memory
now takes the clock leaf of the nearest register whose leaf carries no other
memory, and the second strap pair from each side edge loses its M2 to M5 via
stacks across the band of the side ports (``PORT_BAND``, 43 um), so that the
west pins enter the corridor past straps without vias. At global route it
read:

==================================  ====================  ====================
figure at global route              run 53                run 61
==================================  ====================  ====================
setup at SS (ps)                    -53.1                 -28.1
hold at FF (ps)                     -50.1                 -44.3
register clock pins over 60 ps, TT  3                     0
==================================  ====================  ====================

The worst hold endpoint is the clock side of ``u_context``, whose leaf
``clknet_leaf_88`` runs 109.6 ps and reaches the memory's pin with 108 ps of
slew. The detailed route (four threads) was in its first pass with 12,625
violations when the machine was replaced, and the database was lost, so
run 61 has no routed figure. Run 66 rebuilds the engine from the RTL on the
same flow.
