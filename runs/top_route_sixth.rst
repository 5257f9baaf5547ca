Top, sixth route
================

Run 86's detailed route did not converge (record "Top, fifth route"). Runs 90
to 94 take the top from the RTL of commit a1a9ce4 with rows closer to the
partitions, margin straps moved off the partitions' pins and a placement
that stops before its density penalty runs away. Run 94 routes globally
with no overflow, but the first pass of its detailed route left more
violations than run 86's.

Run 86 again, first pass alone
------------------------------

The first pass of run 86's detailed route was made again from its
global-route database on eight threads, to read its markers. It took 36 min
and ended exactly as before::

  [INFO DRT-0199]   Number of violations = 20421.

The router writes no marker file after the first pass, and the second pass
was stopped at 50% (16,820 violations) to free the machine, so the places
of the markers were again not read. The database itself showed two faults
in the margins instead:

- Rows keep 2 um from every macro (``MACRO_ROWS_HALO_Y``), so the south
  margin had 6 full rows and the north margin 3, not 14 and 11. The 1,362
  port buffers that join a port to a partition pin, 1,261 of them within
  1 um of their pin in x, stood in those strips with their stacks up to M7
  for the port and M5 for the pin.
- The top's M5 straps in the north margin reached down to 0.22 um from the
  partitions' north edges, and in the south margin to 2.4 um. 137 of the
  2,328 north and south partition pins, whose M5 stubs are the only way in,
  lay under a margin strap.

Changes
-------

``MACRO_ROWS_HALO_Y`` is 0.54 um at the top, so the south margin has 12
full rows and the north margin 9. The memories' grid halo follows it, so
that the rows above and below a memory keep their rails. A hook after the
grid (``flow/viperfish_wbm/pdn_margin.tcl``) takes the margin segment of
each M5 strap within 0.25 um of a north or south partition pin out, with its
vias from V2 to V7; the rails keep the straps on either side::

  [INFO FLW-0961] pdn margin: 3245 strap and via shapes taken out beside partition pins

Commit a1a9ce4 changes the event queue for the rtl check (record below).

Placement
---------

With the new rows the placement without ports diverged::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Run 86 had diverged too, in both placements, but the placer had caught it
and gone back to a snapshot at an overflow of 0.22 and 0.19. That
placement only seeds the pin placer, so it now stops at an overflow of
0.25 (``flow/viperfish_wbm/pre_place_skip_io.tcl``), which it reached in 328
iterations. The main placement then ran away in the same way. Trials from
run 90's pin placement showed the cause: the top region holds nine tenths
of the top's cells, and the placer pushes some of them out over the
partitions, where no bin has room, until its density penalty runs away.
No setting took the overflow below 0.2 without pushing thousands of cells
out of the top region:

==========================================  ==========  ==============  ============
main placement, from run 90's pins          overflow    iterations      cells east
==========================================  ==========  ==============  ============
density 0.55 (run 90 first)                 diverged    --              --
density 0.55, penalty step 1.03, stop 0.2   0.189       532             80
density 0.55, penalty step 1.02, stop 0.1   0.0996      1,031           3,601
density 0.7, no stop                        0.204       reverted        209
density 0.7, stop 0.2 (run 90 last)         0.196       306             183
==========================================  ==========  ==============  ============

"Cells east" counts cells of the register file, the R2T generator, the
free-page pool, the session table and the event queue that stand east of
x = 70 um. Run 86's placement, for comparison, left 184 such cells there,
all of the free-page pool.

Run 92 tried the second setting. Its legalization first stopped on two of
the 80 cells, a flop of the free-page pool at x = 1053.5 um among them,
174 um from the channel west of the last slice, with no channel east of it,
so the legalization reach of the placement step is now 180 um in x. The
placement hook then drew the register file, the R2T generator and the event
queue back into the top region from x = 1.2 to 1053.5 um, against 1.2 to
690.7 um in run 90. The placement repair read -932.0 ps against run 90's
+11.5 ps, and the global route's fifth round listed 5,061 overflowing gcells,
3,512 of them in the top region, against 158 for run 90. Run 92 was stopped
there.

Run 93 placed at a density of 0.6 between the two. The placer spread the
R2T generator from x = 1.2 to 1053.9 um, its timing-driven repair grew the
cell area by 31% (against 9% at 0.7), and the placement repair, at
-360.2 ps, stopped when legalization failed (DPL-0036).

Run 90's placement (density 0.7) is kept. Its placement repair ended at
+11.5 ps of setup at the slow corner and +0.1 ps of hold at the fast one.
The global route ended its 30 rounds with five gcells one track over, four
of them at the slices' edges, where M6 keeps three tracks, and failed::

  M4              665523        217360           32.66%             7 /  0 / 2756
  M6             3408892        285508            8.38%             7 /  0 / 1393

The incremental routes after the repair at the top already leave such
gcells to the detailed router (run 60). The same global route with
``-allow_congestion`` ran through its repair, which read -82.4 ps on 465
endpoints, and then stopped before writing its database, after 1 h 10 min::

  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The option was taken out again. The router itself pointed at the cause::

  [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%

At the slices' edges a gcell keeps three M6 tracks, and the 5% that M6 and
M7 gave up left one too few. Run 94 routed run 90's placement again with
no adjustment on M6 and M7. It needed 10 rounds and 226 s, and ended with
no overflow on any layer, at 659 mm:

==========  ==========  ==========  ==========
usage       run 86      run 90      run 94
==========  ==========  ==========  ==========
M2          34.25%      29.00%      31.61%
M4          27.86%      32.66%      26.97%
M6          8.75%       8.38%       7.47%
overflow    0           4,311       0
==========  ==========  ==========  ==========

Read in a session of its own with ``scan_en`` held at 0 and the global
routes' parasitics, run 94's repaired database misses setup by up to
167.2 ps::

  -167.2  3  u_event_queue/u_queue/_1645_ -> u_apb_regs/rsp_rdata[*]
   -70.7  4  scan_in[*] -> u_slice0
   -35.4  1  ho_ready -> u_engine
   -22.3 51  tcp0_data[*] -> u_slice0
   -22.2  3  rel_slot[*] -> u_engine
   -19.9  8  rel_task[*] -> u_engine
   -19.4  2  u_free_pages/summary[*] -> u_free_pages/u_sram/u_macro

with -1,277.1 ps of total negative slack, against -51.9 ps and -261.8 ps
for run 86. The scan, hand-off, release and TCP inputs meet partition pins
through a port buffer, as in run 86. The event queue's path to the
register file's read data is new at this size.

Event queue and the rtl check
-----------------------------

The rtl check failed on run 86's global-route database, whose RTL is the
present one, as it had on run 73::

  FAIL  rtl          5 of 6 items passed, 89 s
          fail registers: 124 of 2359 registers' next states differ from the RTL: u_event_queue.arriving_entry[0][0], ... and 119 more
          note: 9 registers of the RTL have no partner: u_event_queue.held_entry[0][16], u_event_queue.held_entry[0][15], u_event_queue.held_entry[0][8], ...

A netlist synthesized again from the same RTL gave the same 124, so the
fault lies in synthesis and not in the layout. Yosys reads the unpacked
``arriving_entry`` as a memory whose five words are all written in every
cycle, merges the five write ports, widens the result into one word and
names the 51 flops that remain ``arriving_entry[0][0]`` to ``[0][50]``. The
check pairs them with the RTL's word 0, which is wrong. Five bits of
``held_entry`` (the fixed port and kind) hold a constant and have no reset,
so synthesis ties them off and the check finds no partner for them, and
the queue's entries that take those bits then differ too.

Commit a1a9ce4 declares ``arriving_entry`` packed and clears the fixed bits
of ``held_entry`` in reset. On a netlist of that RTL the check passes::

  PASS  rtl          7 of 7 items passed, 89 s

The top synthesizes to 12,374 cells, 12 more than before, with 2,269 flops
against 2,265. The partitions and channels set the top's outline, so
``make outline`` was not run again for these cells. ``signoff run signoff/viperfish_wbm.toml --only
lock,design,bench,coverage,mutants`` on commit a1a9ce4 passes, with the same
three equivalent survivors as before (Verification plan, section
"Mutants and coverage").

Run 94, detailed route
----------------------

Run 94's detailed route ran on ten threads beside a CI run. Its first pass
took 34 min and ended with more than twice run 86's violations, again
nearly all on M2 to M4::

  [INFO DRT-0199]   Number of violations = 49126.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   1452      0   1511      0    246      0    311      0
  EOL                  0   1269      0   1362      0   1084      0    558      0    160      0     79
  Metal Spacing       15    930      0   1941      0    794      0    553      0    595      0    132
  Short                0   4133    403   3675    104   2894    129   1395     43    796     52    312
  eolKeepOut           0   5448      0   4405      0   6743      0   3044      0    881      0    279

The count rose in three steps of about 12,000 during the pass (at 20%, 40%
and 70%), as run 86's had risen in four steps of about 4,800, so the
violations gather in a few regions. The route was stopped after its first
pass. The wider margin rows and the straps taken off the partitions' pins
did not cure it, so the margins were not the cause, or not the only one.
The denser top region (density 0.7, rows up to 0.54 um of the memories)
and M6 and M7 at their whole capacity are the changes against run 86 that
remain to be judged. The router writes no marker file after its first pass,
so the next run must write one (``-drc_report_iter_step 1`` with
``-droute_end_iter 1``) and have its markers read by region before any
further change.

==============================  ===========  ===========
first pass of detailed route    run 86       run 94
==============================  ===========  ===========
violations                      20,421       49,126
time (threads)                  36 min (8)   34 min (10)
wire length                     665 mm       624 mm
==============================  ===========  ===========
