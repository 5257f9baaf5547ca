Rebuild from the RTL on a new machine
=====================================

The machine that held runs 1 to 64 was replaced with an empty ``build/``, so
every level was built again from the committed files. Runs 65 (slice) and 66
(engine) ran ``make FLOW_THREADS=6 eco-final-LEVEL`` side by side on commit
6c6e6cd, from synthesis through the routed ECO step. Run 67 is the top,
taken through ``make FLOW_THREADS=8 layout-viperfish_wbm`` against views of
the partitions' routed databases before their ECO, so that it could start
while the ECO steps ran. The ECO changes no pin or outline, so the LEF is the
same. Its timing arcs differ by the port buffers and the repairs, and the
top's sign-off reads the views of the ECO databases.

Slice, run 65
-------------

The slice rebuilt exactly. Its routed database reads the figures of run 54
and its ECO those of run 62, to the tenth of a picosecond, and the ECO plan
made the same 86 threshold-voltage swaps. Both detailed routes ended with no
violation. Each took about 1 hour 38 minutes beside the engine's (20.6 GB at
peak), against 86 minutes alone on three threads for run 62.

=======================================  ==============  ==============
figure (``scripts/eco_timing.tcl``)      routed          ECO
=======================================  ==============  ==============
setup at SS, worst                       -19.6 ps        -7.3 ps
setup at SS, endpoints that miss         22              11
hold at FF, worst                        +6.1 ps         -2.1 ps (1)
slew over 320 ps at SS (pins)            12              0
ports without a buffer                   4               0
register clock pins over 60 ps at TT     1               1
=======================================  ==============  ==============

Engine, run 66
--------------

Global routing read -28.1 ps of setup after repair, as run 61 did, and the
detailed route ended with no violation. The final report then stopped::

  [WARNING PSM-0038] Unconnected shape on net VDD at (244.527um, 34.273um) - (244.617um, 34.307um), layer: M3.
  [ERROR PSM-0069] Check connectivity failed on VDD.

The grid step of commit 1ea515b takes the via stacks of the second strap
pair from each side edge out of the side-port band, but left their M3
landing pads. 77 pads on each side lay unconnected on VDD and 78 on VSS.
Commit c369ebb removes the pads with their vias. Run 66's filled database
was mended by the same script (310 vias and pads taken out, no via left to
take), and the flow went on from the final report. Future builds get the
grid without the pads from the floorplan on.

=======================================  ==============  ==============
figure (``scripts/eco_timing.tcl``)      routed          ECO
=======================================  ==============  ==============
setup at SS, worst                       -71.5 ps        -65.8 ps
setup at SS, endpoints that miss         261             307
setup at SS, total                       -3,358 ps       -6,687 ps
hold at FF, worst                        -34.9 ps        -31.3 ps
hold at FF, endpoints that miss          161             143
slew over 320 ps at SS (pins)            17              49
worst slew at SS                         386.4 ps        566.2 ps
register clock pins over 60 ps at TT     10              10
ports without a buffer                   57              0
=======================================  ==============  ==============

The routed engine misses more than the global route predicted (-28.1 ps),
and the ECO, which routes every net again, recovers little. Its slew grew on
the task port's response registers (worst ``u_ctrl/tp_rsp_data[49]``). The
ECO also put a port buffer on 53 inputs that nothing reads (``cfg_wdata[14]``
to ``[31]`` and the upper window bits of the lookup and task ports), which
sign-off reads as undriven pins and fighting drivers. Since commit 1ca0e6c the
ECO step leaves such inputs alone; the engine's ECO has not run again.

Engine ECO again, run 72
------------------------

Run 72 repeated the engine's ECO step (``make FLOW_THREADS=6
eco-wbm_engine``, commit e72bcb3) from run 66's routed database, with the
step of commit 1ca0e6c, which gives no port buffer to an input that nothing
reads. The plan made 257 threshold-voltage swaps and resized 68 cells, the
step buffered only the four scan outputs, and the repair with its full
reroute ended with no violation after 1 hour 32 minutes on six threads.

=======================================  ==============  ==============
figure (``scripts/eco_timing.tcl``)      run 66 ECO      run 72 ECO
=======================================  ==============  ==============
setup at SS, worst                       -65.8 ps        -41.4 ps
setup at SS, endpoints that miss         307             61
setup at SS, total                       -6,687 ps       -752 ps
hold at FF, worst                        -31.3 ps        -11.8 ps
hold at FF, endpoints that miss          143             91
slew over 320 ps at SS (pins)            49              30
worst slew at SS                         566.2 ps        398.3 ps
ports without a buffer                   0               0
=======================================  ==============  ==============

The worst setup path now runs from the crossbar's fill stage to a bank's
fill entry (``u_xbar/g_fill_stage[2].u_stage/out_data[34]`` to
``g_bank[0].u_bank/fill_entry[1]``), and the slew misses stay on the task
port's response registers. The structure check passes, and the shift bench
flushes all four chains of 2,096 flops (``make scan-check-wbm_engine``).

Top, run 67
-----------

The trunk took the partitions' latest registers as its target (420.7 ps in
the slice, 394.4 ps in the engine at SS) and placed every tap and partition
pin within 0 to 14.4 ps of it at SS. After the tree the repair ended at
-117.7 ps (``u_slice2/scan_in[1]``) with 688 hold buffers. Global routing
needed extra iterations and ended with no overflow. Its repair then stopped
at::

      final |  76 |  636 |  66 |  2 |  25 | -0.0% | -293.399 | -8192.7 | -13108.9 | 159 | g_far\[3\].u_cfg_west/out_data\[6\]$_DFF_P_/D

and hold repair ended at +10.0 ps with 281 buffers. The step took 1 hour
32 minutes, most of it in hold repair on ``bw1_valid``, an output that the
slice drives straight to the top's south pin. No top row lies on that net,
so no buffer could help it until the repair reached other endpoints.

The worst paths (the flow's SDC on the global-route parasitics) run from the
APB register file in the top region to the first stage of the cfg pipeline
of the eastern slices, -434.0 ps at ``g_far[3].u_cfg_west/out_data[40]``.
The west stage is meant for the channel west of the engine, but the placer
had put the west stages of both eastern slices in the channel east of the
engine and beyond::

  g_far[2].u_cfg_west  42 flops at x 688.3 to 692.9 um
  g_far[3].u_cfg_west  42 flops at x 689.2 to 873.1 um
  g_far[3].u_rsp_west  34 flops at x 688.7 to 694.5 um

A stage between two far points has the same wire length wherever it sits on
the line between them, so nothing in the placer's cost keeps it west. The
data path carries three wire segments of 245, 385 and 232 ps. The top of commit
6c6e6cd has no placement rule for these stages, and run 60 had already
missed by -231.8 ps on the same stage (``out_data[14]``).

The detailed route (eight threads, 10.7 GB) reached 1,517 violations at 20%
of its first pass in ten minutes, and had not reached 30% ten minutes later.
It was stopped there, because the placement of the far-slice stages was
already known to be wrong and the sign-off runs of the partitions needed the
cores.

Far-slice stages drawn, run 68
------------------------------

Commit 12f4e56 draws the cfg, response and event stages of the eastern
slices and their reset flops after global placement: every west stage into
the channel west of the engine (x 425 to 435 um) and every east stage into
the channel east of it (x 687 to 697 um). Run 68 is run 67's floorplan and
global placement with the draw, taken to detailed placement to see that it
legalizes::

  [INFO FLW-0957] far-slice stages: 417 cells drawn into 425.0-435.0 um
  [INFO FLW-0957] far-slice stages: 395 cells drawn into 687.0-697.0 um

Checks on the partitions
------------------------

The project's own checks ran on the routed ECO databases of runs 65 and 66::

  slvt share: PASS wbm_slice: SLVT 10952 of 57914 cells, 18.9% (LVT 15628, RVT 31334; 76730 other instances left out), limit 35%
  slvt share: PASS wbm_engine: SLVT 9088 of 45324 cells, 20.1% (LVT 13309, RVT 22927; 68187 other instances left out), limit 35%
  utilization: wbm_slice 6_final.odb: 52.3% (59920 cells, 8826 um2 in 16890 um2 of free core, macros 4668 um2), not judged
  utilization: wbm_engine 6_final.odb: 37.9% (49539 cells, 6668 um2 in 17603 um2 of free core, macros 14045 um2), not judged
  scan shift: PASS 4 chains
  scan shift: FAIL wbm_engine bench does not build

The slice's four chains (2,486 to 2,487 flops) shift intact. The engine's
netlist does not build in the shift bench, because the ECO's buffers on its
unread inputs drive the input ports::

  %Error-ASSIGNIN: build/checks/wbm_engine/netlist.v:47436:8: Assigning to input/const variable: 'cfg_wdata'

Sign-off
--------

``signoff run signoff/wbm_engine.toml --record`` on run 66 ended::

  SIGNOFF FAIL wbm_engine (not signed off): 22 passed; failed: structure, routing, clocks; open: ir, slack, electrical

Routing and clocks failed only because their pending rows, written for
run 49, no longer cover a failure, and those rows are gone. On run 72's ECO
the engine's complete run (commit 3878a95, with the structure row gone) ended::

  SIGNOFF OPEN wbm_engine (not signed off): 25 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``runs/signoff.csv`` holds its figures. DRC, LVS,
mutants and the gate-level benches pass. ``runs/signoff.csv`` holds its
figures. The slice's run (``signoff/wbm_slice.toml``, on run 65) was stopped
before its DRC, mutants and gate-level benches had finished, and ran again
whole with ``--record`` on commit e72bcb3 (75 minutes on three cores)::

  SIGNOFF OPEN wbm_slice (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack is open at -7.3 ps setup (11 endpoints) and -2.1 ps hold (one
endpoint), the ECO's own figures. DRC, LVS, mutants and the gate-level
benches pass, and ``runs/signoff.csv`` holds the run's figures.

Not checked
-----------

The top of this rebuild continues in the record "Top, third route".
