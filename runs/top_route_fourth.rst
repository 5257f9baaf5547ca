Top, fourth route
=================

Runs 74 and 81 took the top from the RTL through global routing against the
same partition views as run 73 (routed ECOs of runs 65 and 72), on four to
seven threads beside the partitions' runs 75 to 80. Run 73's database was
then renamed and given the top's first whole sign-off run.

Run 74, a stage for every far partition
---------------------------------------

Run 73 missed most on the far-slice pipeline: a response register of the APB
register file sat beside the stages west of the engine while its multiplexer
stayed in the top region, so the data crossed 400 um twice in one cycle
(-834.6 ps), and the register file's cfg registers drove the engine and
slice 1 over 380 um (-78.2 ps). Commit ab819b4 gave the cfg requests,
responses and events of the eastern slices a third stage in the channel
between the western slices, gave slice 1 and the engine a stage there too,
and drew the register file into the top region with the event queue and the
R2T generator. The same commit names each trunk net apart from its buffer
(``clk_tap_0_out`` and so on), the fault that kept run 73's netlist from
reading.

Detailed placement first failed on one repeater over the engine, 88 um from
the nearest channel::

  [INFO DPL-0035]  wire7385
  [ERROR DPL-0036] Detailed placement failed.

Commit f625ac8 lets it move 140 um, half the engine's width and more. The
placement repair then ended at +0.070 ps, and the tree put every tap and
partition pin within -11.1 to +14.3 ps of the partitions' latest registers.
Read on the tree's database with the M6 and M7 wire estimate, only the port
inputs that meet partition pins directly missed (``bw0_ready`` -156.8 ps,
``rel_valid`` -101.5 ps), so the far stages met their cycle.

Run 73's slew misses (554 pins, worst 1.135 ns at ``wire7089/A``) came from
the margins. Its DEF has 77 mm of M2 and 80 mm of M4 running east and west
along the rowless margins north and south of the partitions, in 1,521 nets.
``wire7089``'s input net runs 254 um on M2 at y = 135.2 um over the engine
and extracts at 8.5 kohm. Commit b30f3b5 blocked M1 to M5 in those margins
before global routing, and global routing failed::

  M6             3433193        853912           24.87%             4 /  0 / 1906
  Total          8963224       1468838           16.39%            11 /  7 / 2394
  [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay in the gcell columns at the partitions' edges (x = 70, 230 to
259 and 420 um), where a net must cross on M6 and the router gives a column
3 tracks a gcell. The margins had carried those nets past the edges. With the
margins open again (commit 148cf75) global routing still failed, with 6,990
overflowed tracks at the same edges.

Counted on the tree's database, the nets that cross each channel grew against
run 73 where the stages were added:

=====================================  =======  =======  =======
nets across x (um)                     run 73   run 74   run 81
=====================================  =======  =======  =======
69 (top region, first channel)         798      926      774
245 (between the western slices)       639      955      687
430 (west of the engine)               1,079    1,007    820
692 (east of the engine)               618      597      438
=====================================  =======  =======  =======

In run 74 the register file, drawn into the top region, took 155 response
data nets across x = 69 um (32 in run 73), and the channel between the western
slices held four copies of the 41-bit cfg request, each driving its own
partition.

Run 81, one request and one response register in each channel
-------------------------------------------------------------

The register file has one cfg request outstanding at a time, so commit
29465c1 shares one request register in each channel among the partitions,
with a valid bit for each, and merges the responses into one register in
each channel that carries its source with the data. The far stages fell from
693, 452 and 355 cells in the three channels to 259, 273 and 214, and the
crossings from 955 to 687 at the busiest channel. Global routing ended with no
overflow after 15 extra rounds (258, 126 and 24 overflowed gcells at rounds
5, 10 and 15), 656 mm of wire against run 74's 847 mm::

  Total          9812249       1056626           10.77%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 656227 um

The repair after global routing ended at -425.4 ps at ``u_slice3/rst_n``, and
hold repair at +10.0 ps. Read on that database with the global routes
(worst slack in ps, endpoints)::

  -533.4   1  reset_east -> u_slice3
  -435.3   1  reset_east -> u_slice2
  -333.0   1  core_rst_n -> u_r2t_gen/rsp_valid
  -190.0   1  bw1_ready -> u_slice1            (and the other three slices)
  -142.9   4  reset_east -> east stages
   -81.0   4  scan_in[*] -> u_slice0
   -78.4   3  core_rst_n -> u_event_queue/lost_recent[*]
   -70.0   1  ho_ready -> u_engine
   -56.7  10  rel_* -> u_engine

The far-slice pipeline no longer misses. The resets now do: commit 29465c1
gave both eastern slices one reset flop east of the engine, which drives two
slice pins 90 and 274 um away and the east stages, and ``core_rst_n`` still
fans out from the top region to every top register and to three partition
pins. The direct port inputs miss by the trunk's offset, which the rebudget
moves into the partitions. Run 81 was stopped after global routing, since the
reset fan-out needs an RTL change and a new run from synthesis.

Run 82, reset flops beside their loads
--------------------------------------

Commit e1f5b3c gives slice 0, the channel between the western slices and each
eastern slice a reset flop of its own, each loaded from the synchronizer in
parallel with ``core_rst_n``. Global routing again ended with no overflow
(645 mm), and the repair after it ended at -223.5 ps at ``u_slice1/bw_ready``.
Read on that database::

  -223.5   1  bw1_ready -> u_slice1            (and the other three slices)
  -181.8  32  u_rsp_mid/out_data[*] -> u_apb_regs/part_rsp_rdata[*]
  -114.5   1  rel_valid -> u_engine
   -97.8   1  reset_mid -> u_event_queue/lost_recent[*]
   -84.8   4  scan_in[*] -> u_slice0
   -80.4   1  reset_mid -> u_engine
   -58.3   1  reset_mid -> u_r2t_gen/rsp_valid

The eastern resets no longer miss. The paths from ``reset_mid`` into the event
queue and the R2T generator show that synthesis merged the new reset flops
with ``core_rst_n``, since all three load the same value, so the top's own
units again hang on the flop in the channel. The copies need to be kept
apart in synthesis. The merged response register in the channel between the
western slices reaches the register file's response registers 200 um away
through the register file's multiplexer, -181.8 ps. Run 82 was stopped after
global routing.

Run 73 after renaming, first whole sign-off run of the top
----------------------------------------------------------

``scripts/net_names.tcl`` renamed the 99 nets of run 73's final database that
share an instance's name. ``signoff run`` ran whole on that database and run
73's GDS, in a checkout of commit 2426c0b (the RTL and flow that made run 73),
with the partitions' databases and views of runs 65 and 72. The netlist now
reads, and every check ran. The verdict is SIGNOFF FAIL, because that
checkout's pending rows for the naming fault no longer match a failure::

  PASS  placement, grid, size, design, corners, routing, bench, exceptions,
        constrained, sdc, coverage, macros, gatesim, mutants
  OPEN  slack        setup -834.6 ps at SS (328 endpoints), hold -73.4 ps at FF
  OPEN  clocks       3 of 2,257 clock pins over 60 ps of slew at TT
  OPEN  electrical   554 pins over 0.32 ns of slew at SS; 582 ports with no buffer
  OPEN  rtl          124 of 2353 registers' next states differ from the RTL
  OPEN  ir           drop/VDD: 9.6889 % (at most 2.5), 67.8 mV at u_engine (559.833, 69.257)
  OPEN  drc          rule/M6.W.2: 561 of 'Max. vertical width of M6 : 640nm' at (49.98, 27.92)
                     rule/V7.M7.EN.1: 117, in 297 of the die's 1484 windows
  FAIL  structure, equiv, crossings, parasitics, power, lvs
        nothing fails under the pending row: remove the row

Structure, equivalence, crossings and parasitics fail in that checkout only on
its pending rows for the naming fault, which nothing fails under any more. The
register comparison with the RTL finds 124 registers of the event queue whose
next state differs, and 9 RTL registers with no partner. Equivalence passes,
so the synthesized netlist is the RTL's, and the difference lies in the
register mapping; it has not been traced yet. IR drop at the top is 9.7% on
VDD at the middle of the engine: the mesh reaches the partitions' M5 straps
only under the M8 straps, every 21.6 um.
The DRC markers lie where the supply mesh drops from its 1.6 um M8 straps to
the M5 straps, and the stack's M6 and M7 pads take the strap's width. They were
located by their coordinates only and not opened in a layout viewer.

Not checked
-----------

Runs 74 and 81 were not routed in detail. Run 81 was placed against the same
partition views as run 73, not those of the partitions' runs on the new
budgets. The sign-off run of run 73 ran in an older checkout with a renamed
database, so it is a record of that database and not of the current RTL.
