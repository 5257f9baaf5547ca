# viperfish-wbm

viperfish-wbm is the iSCSI write-buffer manager and R2T generator of a 4x100GbE target adapter.
It takes the in-order TCP payload of four ports, delineates iSCSI PDUs across segment boundaries,
checks their CRC32C digests and places the data of solicited Data-Out PDUs into 4 KiB pages of a
64 MiB buffer. Full pages are handed to the flash back end, and the R2T generator solicits write
data task by task within the session limits and the free slots and pages. Every other PDU goes to
a receive ring per port. The block is implemented in ASAP7 at 1.125 GHz (889 ps) as four copies of
a hardened port slice (`wbm_slice`), a hardened page-map engine (`wbm_engine`) and the top level
(`viperfish_wbm`).

![top level placed, west to east: top region, two slices, engine, two slices](runs/viperfish_wbm.png)

The picture is the placed top of run 117 in `runs/runs.rst` (present RTL, partitions as views,
1056 um outline): at the west end the R2T generator in the rows between the session table and the
bitmap, the free-page logic beside the bitmap and the rest of the top region's logic south of it,
and the cfg stages and repeaters in the channels. `runs/wbm_slice_routed.png` and
`runs/wbm_engine_routed.png` show the partitions' final databases, the slice's ECO of run 126 and
the engine's second ECO of run 127, and
`runs/viperfish_wbm_routed.png` the GDS of run 102, the routed top of the former RTL.

The design is not signed off. The RTL changed after the last layouts of the former RTL (commit
fe114f2): the R2T generator's task events no longer wait for a service, the banks count R2T
completions in the context, POOL_BASE is taken only while the design is quiet, connection resets are
posted and may fall between two beats of a segment, and six smaller defects were mended (section
"RTL freeze"). The last finished layout of each level is:

| level | RTL | last finished layout | whole `signoff run` |
|---|---|---|---|
| `wbm_slice` | fece0ac | run 126, routed ECO (`runs/slice_conn_reset.rst`) | SIGNOFF FAIL: hold misses 8.7 ps at FF on three scan inputs; every other item passes |
| `wbm_engine` | b633cb8 | run 127, routed second ECO (`runs/partition_second_eco.rst`) | SIGNOFF FAIL: setup misses 2.4 ps at SS in mission mode on four task port inputs; hold, slew and shift mode met, every other item passes |
| `viperfish_wbm` | fe114f2 | run 102, routed ECO of the former RTL | run 102's; the present RTL (11cfa23) reached detailed routing in run 121, which was stopped |

The slice of the RTL of 8b2b44c passed a whole `signoff run` on run 111's second ECO. The table
below gives the specification's targets against what has been measured on the present RTL, with
the run that measured each figure, and the last figure of the former RTL beside it.

| target (specification) | present RTL | former RTL (fe114f2) |
|---|---|---|
| core clock 889 ps at SS, setup | slice +6.6 ps on run 126's ECO, sign-off's setup items pass in both modes; engine -2.4 ps at SS in mission mode on four task port inputs on run 127's second ECO, whole `signoff run`, shift mode met; top: +19.9 ps after the repair at run 121's global route (RTL of 11cfa23, `runs/top_route_boxes.rst`), not detail-routed | slice +2.7 ps (run 105), engine -14.5 ps (run 109), top -256.8 ps (run 102), whole `signoff run`s |
| hold at FF, routed with extracted parasitics | slice -8.7 ps on three scan inputs (run 126's ECO), engine +0.8 ps (run 127's second ECO), both in whole `signoff run`s; top not routed (+10.1 ps after its global route, run 121) | slice +0.8 ps, engine -15.6 ps, top met (runs 105, 109, 102) |
| detailed route | slice and engine with no violation, before and after their ECOs (runs 126 and 127); top not routed (runs 118 and 121 stopped after 6 and 3 passes) | every level with no violation (runs 105, 109, 102) |
| clock-pin slew at TT at most 60 ps | slice 51.0 ps after its ECO, 176.5 ps before it on the gated net of `u_crc` (run 126, ECO timing); sign-off's clocks item passes on both partitions' final databases (runs 126 and 127) | top 70.5 ps (run 102) |
| flat timing, every slice placement | not run | setup -502.4 ps at SS on the outer slices' lookup paths on the routed levels (commit 5cc564d, `runs/flat_boundary.rst`); worst boundary group -16.3 ps at run 108's global route |
| registers across a boundary within 30 ps | not run | 29 to 63 ps at run 108's global route (`runs/top_channels.rst`) |
| slice accepts one beat a cycle | 0.9985 beats a cycle, least of four slices, over 16,000 cycles of sustained writes with R2Ts planned in the window (goal 0.99) | 0.5764 in the same window; the former figure 0.9967 was measured on data solicited before its window |
| bank: one lookup a cycle, one fill every two | 1.000 lookups and 0.4985 fills a cycle (goals 0.99 and 0.49), and every bank cycle used while lookups wait (1.0000) | 0.9456 of the bank's cycles used while lookups waited |
| lookup round trip at most 10 cycles | 6 cycles | 6 cycles |
| SLVT at most 35% of cells | routed ECOs: slice 18.6% (run 126), engine 20.0% (run 127), `make slvt-check`; placed: top 17.4% (run 114) | routed: slice 19.9%, engine 20.1%, top 22.3% |
| starting utilization 52% | the frozen outlines; floorplan: slice 50.3%, engine 33.8% of the free core; routed ECOs: slice 52.5%, engine 37.9% (runs 126 and 125, `make utilization-check`) | floorplan: slice 50.3% (52.0% with the memories' keep-outs) |
| channels at most 12 um | 12 um | 12 um |
| static IR drop within 3% (0.5% a partition) | slice and engine: sign-off's IR item passes on their final databases (runs 126 and 127); top not measured | slice 0.32%, engine 0.32%, top 2.97% on VSS against its 2.5% (runs 105, 109, 102) |
| cells: slice 20,000, engine 22,000, top 11,000 (estimates); corrected after synthesis to slice 58,000, engine 36,000, top 12,400 | synthesized top 15,312 (the R2T generator 6,380, with its 512 planning requests); synthesized slice 57,732 (RTL of fece0ac); placed: engine 37,852 (run 113), top 19,387 (run 114) | synthesized: slice 57,885, engine 35,795, top 12,374 |
| benches, coverage and mutants | every run passes at every level, and `make bench-banks` at 2 and 8 banks; mutants 27 to 28 of 30 and 18 to 19 of 20; coverage 100% at the engine, 99.9% of lines at the slice and the top (`runs/function.rst`) | every run passed |
| scan: four chains a partition, full scan | slice: four chains of 2,513 to 2,514 flops, engine: four of 2,165 to 2,166, shift intact on their final databases (runs 126 and 127, `make scan-check-LEVEL`); top not run on the present RTL | chains shift intact on runs 95, 72 and 99 |
| protocol models | unchanged, both pass (2.5 M, 1.8 M and 0.14 M states) | `make model`, commit c69c474 |

Setup figures rest on the memories' typical-only views with a 10% derate, so they are estimates.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, protocol scope, clocks, resets, pipelines, memories, floorplan and budgets |
| `doc/interface.rst` | every port and register, handshakes, credits, outcomes of colliding requests |
| `doc/integration.rst` | clocks, reset lengths, slice placements, buffer and ring rules, hand-over views |
| `doc/design_review.rst` | findings on the plan, their fixes and the test or run that covers each |
| `doc/verification.rst` | reference model, protocol models, benches, own checks and sign-off |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog and KLayout. `make model` installs `rumur` from the Debian archive when it is missing.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on each level, synthesizes every level,
takes `wbm_slice` through global placement, runs `signoff run --early` on every level and holds
the placed slice to the floorplan and scan targets (`make floorplan-check`).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | every level through the flow and `signoff run`, partitions first |
| `make synth-LEVEL`, `make place-LEVEL` | one level through synthesis or placement (`build/LEVEL/`) |
| `make model` | the two Murphi protocol models (outside CI) |
| `make xcheck` | four-state Icarus run of the top: no control output unknown after reset |
| `make scan-check` | shift simulation through every scan chain of a placed level |
| `make flat-timing` | flat timing across the hierarchy in OpenSTA |
| `make flat-timing-grt` | the same at the top's global route, with the router's estimated wires |
| `make bench-top`, `make cases` | the top bench by hand, and its generated cases |
| `make bench-banks` | the top bench's `+test=banks` at 2 and 8 banks, on a copy of the RTL (outside CI) |

`build/` holds every result and is never committed.

## RTL freeze

The RTL is frozen at commit be36e1c. `make outline` computes each level's outline from its
synthesized netlist, with plain flops counted as the scan flops that the flow swaps in, its
memories with their 2 um keep-outs, and 52% starting utilization of the core that the memories
and keep-outs leave free (Specification, section "Frozen outline").

| level | frozen outline | utilization | flow's outline now |
|---|---|---|---|
| `wbm_slice` | 171 x 130 um | 52.0% | 171 x 130 um |
| `wbm_engine` | 250 x 130 um, set by its memory columns | 36.0% | 250 x 130 um |
| `viperfish_wbm` | 1056 x 138 um, set by the partitions and channels | 16.7% | 1056 x 138 um |

The utilization figures are those of `make outline` on commit da62629, with the top's floorplan of
run 71.

The flow and the floorplan check use the frozen outline since run 54.
After the freeze, a change to the RTL needs a reason from a run record, a design review finding or
a failing test, and its commit names that reason.

After commit fe114f2 the RTL changed at these commits, each for a failing input that a bench run
now covers:

| commit | change | bench run that covers it |
|---|---|---|
| eac8852, b633cb8 | task events set planning requests and never wait; the banks count R2T completions in the context | `abort` (two live phases), `workload` (sustained phase) |
| b6c5dc2, bf8a96c | POOL_BASE only while the design is quiet, partitions' copies read only; `ho_addr` keeps its base | `commands` (POOL_BASE under traffic) |
| 19dbabe | EVENT word at any bank count | `make bench-banks` |
| 07ac5eb | posted connection reset | `commands` (resets while a ring is full) |
| e2901b3 | task index compared in 11 bits | `make bench-banks` |
| 4b0f0dc | rings past the top of the 40-bit space refused | `commands` |
| a98498c | a Data-Out ending exactly at 16 MiB accepted | `largest` |
| 7868185 | protocol event after the header digest's verdict | `commands` |
| ce7f2af | a cycle closed to lookups is always used | engine `busy`, top `split` |
| 8b2b44c | `tcp_ready` falls with the first retiming flop of the reset | `reset_both` |
| fece0ac | a connection reset between two beats of a segment closes the cut PDU with an empty last beat | `limits` (last phase) |

Scripts of the former layouts that the present ones no longer use stay in the tree and are not
built: the engine's second and third ECOs (`eco2-final-wbm_engine`, `eco3-final-wbm_engine`, runs
109 and 110 on the RTL of 6bc9a20), the slice's second ECO (`eco2-final-wbm_slice`, run 111 on the
RTL of 8b2b44c, scripts of commit aec8fc9, whose net names belong to that run's netlist) and the
slice's memory clock-pin buffer of run 105 (`ECO_CLOCK_SINKS`, RTL of e4a56d4). The engine's hook
that fitted the task port's delay cells at global route (runs 122 to 124) runs at commit af91e14.
The slice's second ECO of run 128 (`eco-hold-final-wbm_slice`) runs from the present tree and
is not part of `make signoff`.

## Status

Closed so far: the specification and interface documents, both protocol models, the full RTL of
every level (four bank engine, `BANKS` = 4), the top and engine benches with their figures,
coverage and mutants (in the landing checks since the freeze), the four-state run, scan insertion
and stitching, every level synthesized, placed and routed with no route violation on the designed
floorplan (slice runs 65, 95 and 105, engine runs 72, 88 and 103, top runs 73 and 102), GDS at
every level, a whole `signoff run` of each partition, which the slice passes on its second ECO
(run 105, `runs/slice_clock_pin.rst`), the first flat timing with extracted parasitics and the one rebudget of the port budgets
that it called for (Specification, section "Rebudget", whose minimum delays went back to 0), and
the top's first whole `signoff run` (on run 73), the first routed top of the present RTL with
its GDS and a whole `signoff run` (run 99), the top's routed ECO with its whole `signoff run` (run
102), flat timing of all three routed levels on the rebudgeted set, the bench run `limits` (the
deepest pool, the task-port credits run out and every lookup tag in use), the refusal of POOL_BASE
while a ring is enabled (review case S5), the trial synthesis of the engine at 2 and 8 banks and
the cells of every level by unit (Specification, section "Cells by unit"), and a clock trunk that
balances each partition pin to its port registers.

Closed since commit fe114f2: the R2T generator's deadlock after an ABORT and its sustained rate
(0.9985 beats a cycle on every slice), POOL_BASE under traffic, connection resets while a ring is
full, the tag compare at eight banks, the EVENT word at two and eight banks, rings past the top of
the address space, the zero-length Data-Out at 16 MiB, the protocol event behind a bad header
digest, the bank's unused cycles, `scan_en` timed in shift mode at every level, sign-off's pending
rows keyed to single items, and the corrections of the specification, interface and integration
notes. The generator's new event handling was reviewed again (Design review, G1 to G5). A
connection reset between two beats of a segment now closes the cut PDU with an empty last beat, so
the Data-Out after it is placed (commit fece0ac, bench run `limits`). Both partitions of the
present RTL are routed with no violation after their ECOs, meet setup in every mode with
`scan_en` timed, and their four scan chains shift intact.

Open, in the order they will be worked:

- Engine (`runs/partition_second_eco.rst`). Its final database is a second ECO around the first
  one's wires (run 127, `make eco-hold-final-wbm_engine`), which fits the task port's delay cells
  again on the routed parasitics. Its whole `signoff run` meets hold (+0.8 ps at FF), the slew
  limit and shift mode, and misses setup by 2.4 ps at SS in mission mode on four task port inputs.
  The window between hold and setup on those inputs is narrower than the new wires' delay, and
  three fits have missed it.
- Slice (`runs/slice_conn_reset.rst`, `runs/partition_second_eco.rst`). Its final database is run
  126's ECO, whose whole `signoff run` misses hold by 8.7 ps at FF on three scan-input pins in
  mission mode. A second ECO with a delay cell at each (run 128, `make eco-hold-final-wbm_slice`,
  not built for the final database) read -4.9 ps of hold but -10.9 ps of setup at SS on the
  fitted `scan_in[1]` path, whose register is clocked 38.6 ps before the port budget's launch.
- The top (`runs/top_generator_box.rst`, `runs/top_route_boxes.rst`). Run 118 met setup after its
  global route (+17.3 ps at SS, hold +10.1 ps at FF, no overflow), but its detailed route fell only
  to 8,475 violations after six passes, 90% of them in the R2T generator's rows and the free-page
  band. Run 121 gives every cell there a site of room on each side: setup +19.9 ps and hold
  +10.1 ps at global route with no overflow, and 20,611, 13,442 and 13,731 violations after its
  first three passes (run 118: 23,282, 14,799 and 14,162). About 30 minutes a pass leaves such a
  route longer than a session, so it was stopped. The partitions' views of their final databases are
  written (`make views-LEVEL`). The top still needs its route, its own ECO, a whole `signoff run`
  with `scan_en` timed in shift mode, the margin rows' supply and the clock slew of the former run
  102. The generator's rows are no fuller than the slice (48% and 11.3 signal pins per um2 at the
  clock tree), so the next top run gives M2 and M3 the partitions' global-route adjustments and
  routes the leaf clock nets on the signal layers, with the trunk alone on M6 and M7
  (`runs/partition_second_eco.rst`, section "Not run"); neither change has been routed.
- Flat timing and the skew check wait for the three routed levels of the present RTL.
- The connection-reset phase of the bench run `limits` keeps the receive ring off, so a ring
  record cut by a connection reset between two beats of a segment is not covered by the top bench.
- No run measures the rate of short tasks.

`signoff/pending` lists every sign-off item that is known to fail, with its figure.
